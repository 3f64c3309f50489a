import argparse
import re
import sys
from pathlib import Path

INSERTION = re.compile(r"^own: insertion min (\S+) mean (\S+) max (\S+) spread (\S+) late_max (\S+)$", re.M)
SINKS = re.compile(r"^own: sinks (\d+) unclocked (\d+)$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("flat", "tile"), required=True)
    parser.add_argument("--report", action="append", nargs=2, metavar=("CORNER", "FILE"), required=True)
    parser.add_argument("--judged", default="SS")
    parser.add_argument("--max-insertion", type=float, default=595.0)
    parser.add_argument("--max-skew", type=float, default=100.0)
    args = parser.parse_args()

    failed = False
    estimate = False
    print(f"{'corner':6} {'sinks':>6} {'min ps':>7} {'mean ps':>8} {'max ps':>7} {'skew ps':>8}  verdict")
    for corner, path in args.report:
        try:
            text = Path(path).read_text()
        except OSError as error:
            print(f"FAIL  {corner}: {error}")
            failed = True
            continue
        insertion = INSERTION.search(text)
        sinks = SINKS.search(text)
        if not insertion or not sinks or re.search(r"^Error|\[ERROR", text, re.M):
            print(f"FAIL  {corner}: no insertion figures in {path}")
            failed = True
            continue
        estimate |= bool(re.search(r"^own: top spef .*estimate", text, re.M))
        low, mean, high, spread, _ = (float(value) for value in insertion.groups())
        if int(sinks.group(2)):
            print(f"FAIL  {corner}: {sinks.group(2)} clock pins see no arrival of clk")
            failed = True
        if corner == args.judged:
            verdict = "PASS" if high <= args.max_insertion and spread <= args.max_skew else "FAIL"
            failed |= verdict == "FAIL"
        else:
            verdict = "info"
        print(f"{corner:6} {sinks.group(1):>6} {low:7.1f} {mean:8.1f} {high:7.1f} {spread:8.1f}  {verdict}")
    print(f"limits at {args.judged}: insertion {args.max_insertion:.0f} ps, skew {args.max_skew:.0f} ps, "
          "each sink midway between early and late arrival")
    if args.level == "tile":
        print("FAIL  the top has no clock tree yet, so only the tile's own part from its clk pin was measured")
        failed = True
    if estimate:
        print("note: the top's wires are estimated from placement, not extracted, so the figures are estimates")
    verdict = "FAIL" if failed else ("ESTIMATE" if estimate else "PASS")
    print("clock insertion:", verdict)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
