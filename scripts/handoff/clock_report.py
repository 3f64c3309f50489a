import argparse
import re
import sys
from pathlib import Path

GROUPS = {
    "all": "every clk sink",
    "tile_flops": "tile flip-flops",
    "top_flops": "top flip-flops",
    "srams": "SRAMs",
    "quad_port": "quad port registers",
    "fill_port": "fill port registers",
    "pm_port": "pass-mask port registers",
    "apb_port": "APB port registers",
}
GROUP = re.compile(r"^handoff: group (\w+) clock (\w+) pins (\d+) min (\S+) max (\S+) skew (\S+) mean (\S+)$", re.M)
PIN = re.compile(r"^handoff: pin (\w+) (earliest|latest) (\S+) (\S+)$", re.M)
SINKS = re.compile(r"^own: sinks (\d+) unclocked (\d+)$", re.M)
SPEF = re.compile(r"^own: (tile|top) spef (\S+)$", re.M)
STOP = re.compile(r"^(Error.*|\[ERROR.*)$", re.M)


class ReportError(Exception):
    pass


def read_corner(corner, path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReportError(f"{corner}: {error}")
    stop = STOP.search(text)
    if stop:
        raise ReportError(f"{corner}: the session stopped: {stop.group(1)}")
    sinks = SINKS.search(text)
    if not sinks:
        raise ReportError(f"{corner}: no sink count in {path}")
    if int(sinks.group(2)):
        raise ReportError(f"{corner}: {sinks.group(2)} clock pins see no arrival of clk")
    if "own: clocks propagated" not in text:
        raise ReportError(f"{corner}: the clocks were not propagated in {path}")
    spefs = dict(SPEF.findall(text))
    if set(spefs) != {"tile", "top"}:
        raise ReportError(f"{corner}: the SPEF of each level is not named in {path}")
    if any("estimate" in name for name in spefs.values()):
        raise ReportError(f"{corner}: the top's wires are estimated, not extracted")

    groups = {}
    for name, clock, pins, low, high, skew, mean in GROUP.findall(text):
        try:
            groups[name] = {"clock": clock, "pins": int(pins), "min": float(low), "max": float(high),
                            "skew": float(skew), "mean": float(mean), "earliest": [], "latest": []}
        except ValueError:
            raise ReportError(f"{corner}: unreadable figures of group {name} in {path}")
    missing = [name for name in GROUPS if name not in groups or not groups[name]["pins"]]
    if missing:
        raise ReportError(f"{corner}: no figures for {', '.join(missing)} in {path}")
    for name, side, time, pin in PIN.findall(text):
        if name in groups:
            groups[name][side].append((float(time), pin))
    for name, group in groups.items():
        if not group["earliest"] or not group["latest"]:
            raise ReportError(f"{corner}: no pins listed for group {name} in {path}")
    if groups["all"]["pins"] != int(sinks.group(1)):
        raise ReportError(f"{corner}: {groups['all']['pins']} pins grouped, {sinks.group(1)} sinks found")
    return {"groups": groups, "spef": {level: Path(name).name for level, name in spefs.items()}}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", nargs=2, metavar=("CORNER", "FILE"), required=True)
    parser.add_argument("--text", required=True)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--judged", default="SS")
    parser.add_argument("--max-insertion", type=float, default=595.0)
    parser.add_argument("--max-skew", type=float, default=100.0)
    args = parser.parse_args()
    for path in (args.text, args.tsv):
        Path(path).unlink(missing_ok=True)

    corners = {}
    try:
        for corner, path in args.report:
            corners[corner] = read_corner(corner, path)
    except ReportError as error:
        print(f"FAIL  {error}")
        return 1
    if args.judged not in corners:
        print(f"FAIL  no report for the judged corner {args.judged}")
        return 1

    lines = ["Clock insertion of nzt_top", "",
             "Arrival at each flip-flop and SRAM clock pin from the block's clock port, through the top's",
             "tree and the tree of each of the eight tiles. Each level is timed with its own extracted",
             "wires, and each pin counts midway between its early and late arrival. Skew is the spread",
             "between the earliest and the latest pin of a group. The APB port registers are on apb_pclk,",
             "every other group on clk.", ""]
    rows = [("corner", "group", "clock", "pins", "min_ps", "max_ps", "skew_ps", "mean_ps", "earliest_pin", "latest_pin")]
    for corner, found in corners.items():
        lines.append(f"{corner} (top {found['spef']['top']}, tiles {found['spef']['tile']})")
        lines.append("")
        lines.append(f"  {'group':26} {'clock':8} {'pins':>6} {'min ps':>7} {'max ps':>7} {'skew ps':>8} {'mean ps':>8}")
        for name, title in GROUPS.items():
            group = found["groups"][name]
            lines.append(f"  {title:26} {group['clock']:8} {group['pins']:6d} {group['min']:7.1f} {group['max']:7.1f} "
                         f"{group['skew']:8.1f} {group['mean']:8.1f}")
            rows.append((corner, name, group["clock"], str(group["pins"]), f"{group['min']:.1f}", f"{group['max']:.1f}",
                         f"{group['skew']:.1f}", f"{group['mean']:.1f}", group["earliest"][0][1], group["latest"][0][1]))
        lines.append("")
        lines.append("  latest and earliest pins")
        for name, title in GROUPS.items():
            group = found["groups"][name]
            for side in ("latest", "earliest"):
                for time, pin in group[side]:
                    lines.append(f"  {title:26} {side:8} {time:7.1f}  {pin}")
        lines.append("")

    judged = corners[args.judged]["groups"]["all"]
    met = judged["max"] <= args.max_insertion and judged["skew"] <= args.max_skew
    lines.append(f"Limits at {args.judged}: insertion at most {args.max_insertion:.0f} ps and skew at most "
                 f"{args.max_skew:.0f} ps over every clk sink. Measured {judged['max']:.1f} ps and "
                 f"{judged['skew']:.1f} ps: {'met' if met else 'NOT MET'}.")

    Path(args.text).write_text("\n".join(lines) + "\n")
    Path(args.tsv).write_text("".join("\t".join(row) + "\n" for row in rows))
    print(lines[-1])
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
