import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

RAILS = {"VDD": "power", "VSS": "ground"}


def supply_volts(log):
    text = Path(log).read_text()
    match = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", text)
    if not match:
        raise ValueError(f"{log}: no supply voltage")
    return float(match.group(1))


def rail_drop(folder, rail, volts, instances=None):
    path = Path(folder) / f"{rail}.voltage.csv"
    worst = None
    rows = 0
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            if instances and not re.fullmatch(instances, row["Instance"]):
                continue
            voltage = float(row["Voltage"])
            drop = volts - voltage if RAILS[rail] == "power" else voltage
            rows += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["X location"], row["Y location"])
    if worst is None:
        raise ValueError(f"{path}: no rows" + (f" for instances {instances}" if instances else ""))
    return worst, rows


def same_layout(folder, layout):
    report = json.loads((Path(folder).parent / "report.json").read_text())
    recorded = [digest for name, digest in report["inputs"].items() if name.endswith(".def")]
    if not recorded:
        raise ValueError(f"{folder}: the run's report names no DEF")
    digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    if digest not in recorded:
        raise ValueError(f"{folder}: the drop is of another layout than {layout}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-ir", required=True, help="the tile's sign-off ir folder")
    parser.add_argument("--top-ir", required=True, help="the top's sign-off ir folder")
    parser.add_argument("--tile-def", required=True, help="the tile's layout, which the tile's run must have read")
    parser.add_argument("--top-def", required=True, help="the top's layout, which the top's run must have read")
    parser.add_argument("--tile-instances", default=r"u_tile[0-7]", help="regular expression of whole names")
    parser.add_argument("--max-pct", type=float, default=3.0)
    args = parser.parse_args()

    failed = False
    print(f"{'rail':5} {'level':5} {'drop mV':>8} {'% supply':>9}  worst point")
    totals = {}
    for level, folder, instances, layout in (("tile", args.tile_ir, None, args.tile_def),
                                             ("top", args.top_ir, args.tile_instances, args.top_def)):
        for rail in RAILS:
            try:
                same_layout(folder, layout)
                volts = supply_volts(Path(folder) / "VDD.log")
                (drop, where, x, y), rows = rail_drop(folder, rail, volts, instances)
            except (OSError, ValueError, KeyError) as error:
                print(f"FAIL  {level} {rail}: {error}")
                failed = True
                continue
            totals.setdefault(rail, []).append((level, drop, volts))
            print(f"{rail:5} {level:5} {drop * 1e3:8.2f} {100 * drop / volts:9.3f}  {where} ({x}, {y}) of {rows}")

    for rail in RAILS:
        parts = totals.get(rail, [])
        if len(parts) != 2:
            print(f"FAIL  {rail}: sum needs the tile's and the top's drop, has {[level for level, _, _ in parts]}")
            failed = True
            continue
        if parts[0][2] != parts[1][2]:
            print(f"FAIL  {rail}: the levels ran at {parts[0][2]} V and {parts[1][2]} V")
            failed = True
            continue
        volts = parts[0][2]
        total = sum(drop for _, drop, _ in parts)
        verdict = "PASS" if 100 * total / volts <= args.max_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{rail:5} sum   {total * 1e3:8.2f} {100 * total / volts:9.3f}  limit {args.max_pct}% of {volts} V  {verdict}")
    print("ir sum:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
