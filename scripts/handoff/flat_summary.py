import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "own"))
from flat_verdict import FIGURES, read_report  # noqa: E402

TITLES = {
    "stall": "stall to clock-gate enables",
    "stall_any": "stall to any endpoint",
    "broadcast": "broadcast to tile stage T0",
    "ready": "into quad_ready and fill_ready",
    "tile": "inside the tiles",
    "": "whole block",
}
SPEF = re.compile(r"^own: (tile|top) spef (\S+)$", re.M)
STOP = re.compile(r"^(Error.*|\[ERROR.*)$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", nargs=3, metavar=("MODE", "CORNER", "FILE"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    Path(args.out).unlink(missing_ok=True)

    worst = {}
    spefs = {}
    problems = []
    for mode, corner, path in args.report:
        try:
            found, estimate, ideal, text = read_report(path)
        except OSError as error:
            problems.append(f"{mode} {corner}: {error}")
            continue
        stop = STOP.search(text)
        if stop:
            problems.append(f"{mode} {corner}: the session stopped: {stop.group(1)}")
        if estimate or ideal:
            problems.append(f"{mode} {corner}: timed on estimated wires or ideal clocks, not on the extracted layout")
        named = dict(SPEF.findall(text))
        if set(named) != {"tile", "top"}:
            problems.append(f"{mode} {corner}: the SPEF of each level is not named in {path}")
        spefs[corner] = named
        side = "setup" if corner == "SS" else "hold"
        for figure in FIGURES:
            if not figure.endswith(side):
                continue
            if figure not in found:
                problems.append(f"{mode} {corner}: no figure {figure} in {path}")
                continue
            slack, start, end = found[figure]
            if figure not in worst or slack < worst[figure][0]:
                worst[figure] = (slack, mode, corner, start, end)
    missing = [figure for figure in FIGURES if figure not in worst]
    if missing and not problems:
        problems.append(f"no report gives {', '.join(missing)}")
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        return 1

    lines = ["Flat timing of nzt_top", "",
             "The top's netlist over eight copies of the tile, each level with its own extracted wires, timed in",
             "the functional and the scan-shift mode. Setup is taken at SS and hold at FF, and each row gives",
             "the worse of the two modes.", ""]
    for corner, named in spefs.items():
        lines.append(f"{corner}: top {Path(named['top']).name}, tiles {Path(named['tile']).name}")
    lines.append("")
    lines.append(f"{'paths':32} {'check':6} {'mode':6} {'corner':6} {'slack ps':>9}  path")
    order = ["stall", "stall_any", "broadcast", "ready", "tile", ""]
    negative = []
    for group in order:
        for side in ("setup", "hold"):
            figure = f"{group}_{side}" if group else side
            slack, mode, corner, start, end = worst[figure]
            lines.append(f"{TITLES[group]:32} {side:6} {mode:6} {corner:6} {slack:9.1f}  {start} -> {end}")
            if slack < 0:
                negative.append(figure)
    lines.append("")
    stall = [min(worst[f"stall_{side}"][0], worst[f"stall_any_{side}"][0]) for side in ("setup", "hold")]
    broadcast = [worst[f"broadcast_{side}"][0] for side in ("setup", "hold")]
    lines.append(f"Worst stall slack {stall[0]:.1f} ps setup and {stall[1]:.1f} ps hold, worst broadcast slack "
                 f"{broadcast[0]:.1f} ps setup and {broadcast[1]:.1f} ps hold, "
                 f"{'every path met' if not negative else 'violated: ' + ', '.join(negative)}.")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(lines[-1])
    return 1 if negative else 0


if __name__ == "__main__":
    sys.exit(main())
