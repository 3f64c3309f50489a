import argparse
import re
import sys
import textwrap
from pathlib import Path

# figures that the testbench prints today, and those that a stress summary also wants
PRINTED = {
    "stress_pixels_per_cycle": "pixels a cycle",
    "stress_ready_low_pct": "cycles with pm_ready low (%)",
    "stress_cycles": "cycles in the stress window",
}
WANTED = {
    "stress_quads_sent": "quads sent in the window",
    "stress_quads_checked": "quads checked in the window",
    "stress_masks_compared": "masks compared in the window",
    "stress_quads_lost": "quads lost",
    "stress_quads_repeated": "quads repeated",
}
HEADER = re.compile(r"^test (\S+), seed (\d+), clk period (\S+) ns\b.*$", re.M)
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$", re.M)
TOTALS = re.compile(r"^(\d+) quads, (\d+) masks, (\d+) fill beats in (\d+) packets, (\d+) cycles$", re.M)
VERDICT = re.compile(r"^BENCH (PASS|FAIL)$", re.M)


class SummaryError(Exception):
    pass


def read_run(label, path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise SummaryError(f"{label}: {error}")
    header = HEADER.search(text)
    if not header or header.group(1) != "workload":
        raise SummaryError(f"{label}: {path} is not a run of the workload test")
    verdicts = VERDICT.findall(text)
    if not verdicts:
        raise SummaryError(f"{label}: no verdict of the testbench in {path}")
    if "FAIL" in verdicts:
        raise SummaryError(f"{label}: the testbench failed, see {path}")
    figures = dict(FIGURE.findall(text))
    missing = [name for name in PRINTED if name not in figures]
    if missing:
        raise SummaryError(f"{label}: no figure {', '.join(missing)} in {path}")
    totals = TOTALS.search(text)
    if not totals:
        raise SummaryError(f"{label}: no totals line in {path}")
    try:
        float(figures["stress_pixels_per_cycle"])
        float(figures["stress_ready_low_pct"])
        int(figures["stress_cycles"])
    except ValueError:
        raise SummaryError(f"{label}: unreadable figures in {path}")
    quads, masks = totals.group(1), totals.group(2)
    printed = [line for line in text.splitlines()
               if HEADER.match(line) or FIGURE.match(line) or TOTALS.match(line) or VERDICT.match(line)]
    return {"seed": header.group(2), "period": header.group(3), "figures": figures,
            "quads": quads, "masks": masks, "printed": printed}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", nargs=3, metavar=("LABEL", "TITLE", "LOG"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    Path(args.out).unlink(missing_ok=True)

    runs = {}
    try:
        for label, title, path in args.run:
            runs[label] = (title, read_run(label, path))
    except SummaryError as error:
        print(f"FAIL  {error}")
        return 1

    rows = [(title, [run["figures"][name] for _, run in runs.values()]) for name, title in PRINTED.items()]
    rows.append(("quads taken in the whole test", [run["quads"] for _, run in runs.values()]))
    rows.append(("masks taken and compared, whole test", [run["masks"] for _, run in runs.values()]))
    absent = []
    for name, title in WANTED.items():
        values = [run["figures"].get(name) for _, run in runs.values()]
        if None in values:
            absent.append(name)
            values = ["not printed"] * len(values)
        rows.append((title, values))

    first = next(iter(runs.values()))[1]
    lines = ["Stress run of nzt_top", "",
             f"The testbench's workload test, seed {first['seed']}, with a clk period of {first['period']} ns and "
             "pm_ready low in a", "random 30% of cycles, run on each design below from unknown state.", ""]
    for label, (title, _) in runs.items():
        lines.append(f"  {label:8} {title}")
    lines.append("")
    lines.append(f"  {'figure':40}" + "".join(f" {label:>12}" for label in runs))
    for title, values in rows:
        lines.append(f"  {title:40}" + "".join(f" {value:>12}" for value in values))
    lines.append("")
    if absent:
        lines.extend(textwrap.wrap(
            "Not printed by the testbench: " + ", ".join(absent) + ". The testbench fails the run when a mask "
            "differs from its scoreboard or when the counts of quads and masks of the stress window differ, so a "
            "lost or repeated quad fails the run but is not counted.", width=100))
        lines.append("")
    for label, (title, run) in runs.items():
        lines.append(f"As printed by the testbench, {label}:")
        lines.extend(f"  {line}" for line in run["printed"])
        lines.append("")

    differ = [title for title, values in rows if len(set(values)) > 1]
    if differ:
        lines.append("The designs differ in: " + ", ".join(differ) + ".")
    else:
        lines.append("Every design passes with the same figures.")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(lines[-1])
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
