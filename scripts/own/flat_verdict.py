import argparse
import re
import sys
from pathlib import Path

FIGURES = ("setup", "hold", "broadcast_setup", "broadcast_hold", "tile_setup", "tile_hold",
           "stall_setup", "stall_hold", "stall_any_setup", "stall_any_hold", "ready_setup", "ready_hold")
LINE = re.compile(r"^own: (\w+) (-?[0-9.]+) (\S+) (\S+)$")


def read_report(path):
    found = {}
    text = Path(path).read_text()
    for line in text.splitlines():
        match = LINE.match(line)
        if match and match.group(1) in FIGURES:
            found[match.group(1)] = (float(match.group(2)), match.group(3), match.group(4))
    estimate = "own: clocks ideal" in text or "estimate" in "".join(
        line for line in text.splitlines() if line.startswith("own: top spef"))
    ideal = "own: clocks ideal" in text
    return found, estimate, ideal, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", nargs=3, metavar=("MODE", "CORNER", "FILE"), required=True)
    args = parser.parse_args()

    failed = False
    estimate = False
    rows = []
    for mode, corner, path in args.report:
        try:
            found, rough, ideal, text = read_report(path)
        except OSError as error:
            print(f"FAIL  {mode} {corner}: {error}")
            failed = True
            continue
        stop = re.search(r"^(Error.*|\[ERROR.*)$", text, re.M)
        if stop:
            print(f"FAIL  {mode} {corner}: the session stopped: {stop.group(1)}")
            failed = True
        estimate |= rough
        if ideal:
            print(f"note: {mode} {corner} timed with ideal clocks, since the top has no clock tree")
        side = "setup" if corner == "SS" else "hold"
        for figure in FIGURES:
            if not figure.endswith(side):
                continue
            if figure not in found:
                print(f"FAIL  {mode} {corner}: no figure {figure} in {path}")
                failed = True
                continue
            slack, start, end = found[figure]
            verdict = "PASS" if slack >= 0 else "FAIL"
            failed |= verdict == "FAIL"
            rows.append((figure, mode, corner, slack, verdict, start, end))

    print(f"{'figure':16} {'mode':5} {'corner':6} {'slack ps':>9}  verdict  path")
    for figure, mode, corner, slack, verdict, start, end in rows:
        print(f"{figure:16} {mode:5} {corner:6} {slack:9.1f}  {verdict:7}  {start} -> {end}")
    if estimate:
        print("note: the top's wires are estimated from placement, not extracted, so every figure is an estimate")
    verdict = "FAIL" if failed else ("ESTIMATE" if estimate else "PASS")
    print("flat timing:", verdict)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
