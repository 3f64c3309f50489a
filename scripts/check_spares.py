#!/usr/bin/env python3
"""Spare groups on a placed or routed DEF: count by area, contents, placement, ties and reach."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(.+)_(\d+)_([a-z0-9]+)_(\d+)$")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC)")


class Results:
    def __init__(self):
        self.failed = 0

    def check(self, name, good, text):
        print(f"{'PASS' if good else 'FAIL'}  {name:14s} {text}")
        if not good:
            self.failed += 1


def read_lef(paths):
    macros = {}
    name = pin = None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"width": None, "height": None, "pins": {}}
            elif name and words[0] == "SIZE":
                macros[name]["width"] = float(words[1])
                macros[name]["height"] = float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                del macros[name]["pins"][pin]
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def read_def(path):
    design = {"units": 1000, "components": {}, "nets": {}}
    section = None
    for statement in open(path).read().split(";"):
        words = statement.split()
        if not words:
            continue
        while len(words) > 1 and words[0] == "END":
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
            continue
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
            location = None
            if status != "UNPLACED":
                at = words.index(status)
                location = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
            design["components"][words[1]] = {"master": words[2], "status": status, "location": location}
        elif section == "NETS":
            pins = []
            index = 2
            while index < len(words) and words[index] == "(":
                pins.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][words[1]] = pins
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cells", nargs="+", required=True, help="masters of one group")
    parser.add_argument("--groups", nargs="+", required=True, help="AREA=COUNT for every area")
    parser.add_argument("--distance", type=float, required=True, help="um from any register to a group")
    parser.add_argument("--revision", help="pattern of the revision ties, which stand beside a group")
    parser.add_argument("--reference", help="the placed DEF, whose spare cells the routed one must keep")
    parser.add_argument("--used", help="file of the spare cells that a metal-only change put to use, one a line")
    args = parser.parse_args()

    results = Results()
    used = set()
    if args.used:
        used = {line.strip() for line in open(args.used) if line.strip()}
    macros = read_lef(args.lef)
    design = read_def(args.def_path)
    units = design["units"]
    components = design["components"]

    groups = defaultdict(dict)
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            groups[f"spare_{match.group(1)}_{match.group(2)}"][name] = component

    # count by area
    expected = dict(item.split("=") for item in args.groups)
    found = Counter(re.sub(r"_\d+$", "", group)[len("spare_"):] for group in groups)
    for area, count in expected.items():
        results.check("count", found.get(area, 0) == int(count), f"{area}: {found.get(area, 0)} groups, expected {count}")
    unknown = sorted(set(found) - set(expected))
    results.check("areas", not unknown, f"groups outside the listed areas: {', '.join(unknown) or 'none'}")

    # contents, placement and ties of each group
    wanted = Counter(args.cells)
    bad_contents, bad_status, bad_row, bad_ties, bad_open, bad_use = [], [], [], [], [], []
    centres = []
    net_of = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            net_of[pin] = net
    for group, members in sorted(groups.items()):
        if Counter(member["master"] for member in members.values()) != wanted:
            bad_contents.append(group)
        if any(member["status"] != "FIXED" for member in members.values()):
            bad_status.append(group)
            continue
        rows = {member["location"][1] for member in members.values()}
        spans = sorted((member["location"][0], macros[member["master"]]["width"] * units) for member in members.values())
        abutted = all(abs(spans[i][0] + spans[i][1] - spans[i + 1][0]) < 1 for i in range(len(spans) - 1))
        if len(rows) != 1 or not abutted:
            bad_row.append(group)
        width = sum(span[1] for span in spans)
        height = macros[args.cells[0]]["height"] * units
        centres.append((group, (spans[0][0] + width / 2) / units, (rows.pop() + height / 2) / units))

        low = [name for name, member in members.items() if member["master"].startswith("TIELO")]
        tie_net = net_of.get((low[0], "L")) if len(low) == 1 else None
        for name, member in members.items():
            if name in used:
                for pin, direction in macros[member["master"]]["pins"].items():
                    net = net_of.get((name, pin))
                    if pin in ("SE", "SI"):
                        continue
                    if net is None or net == tie_net:
                        bad_use.append(f"{name}/{pin}")
                continue
            for pin, direction in macros[member["master"]]["pins"].items():
                net = net_of.get((name, pin))
                if direction == "OUTPUT":
                    if net is not None and name not in low:
                        bad_open.append(f"{name}/{pin}")
                elif pin == "CLK":
                    if net is None or net == tie_net:
                        bad_ties.append(f"{name}/{pin} (no clock)")
                elif tie_net is None or net != tie_net:
                    bad_ties.append(f"{name}/{pin}")
    results.check("contents", not bad_contents, f"{len(groups)} groups of {len(args.cells)} cells; wrong: {', '.join(bad_contents[:5]) or 'none'}")
    results.check("fixed", not bad_status, f"groups with a cell not FIXED: {', '.join(bad_status[:5]) or 'none'}")
    results.check("row", not bad_row, f"groups not abutted in one row: {', '.join(bad_row[:5]) or 'none'}")
    results.check("tied", not bad_ties, f"inputs off the group's TIELO or clocks missing: {len(bad_ties)} {' '.join(bad_ties[:5])}")
    results.check("open", not bad_open, f"outputs on a net: {len(bad_open)} {' '.join(bad_open[:5])}")
    if args.used:
        missing = sorted(name for name in used if name not in components)
        results.check("used", not missing and not bad_use,
                      f"{len(used)} cells in use, {len(missing)} missing, pins still tied or open: "
                      f"{len(bad_use)} {' '.join(bad_use[:5])}")
        left = Counter()
        for group, members in groups.items():
            for name, member in members.items():
                if name not in used and not member["master"].startswith(("TIELO", "TIEHI")):
                    left[re.sub(r"_\d+$", "", group)[len("spare_"):]] += 1
        print("free cells by area: " + ", ".join(f"{area} {count}" for area, count in sorted(left.items())))

    # reach from every register
    worst = (0.0, None, None)
    registers = 0
    for name, component in components.items():
        if SPARE.match(name) or not REGISTER.match(component["master"]) or component["location"] is None:
            continue
        registers += 1
        x = component["location"][0] / units
        y = component["location"][1] / units
        distance, group = min((math.hypot(x - gx, y - gy), group) for group, gx, gy in centres) if centres else (math.inf, None)
        if distance > worst[0]:
            worst = (distance, name, group)
    results.check("reach", registers > 0 and worst[0] <= args.distance,
                  f"{registers} registers, worst {worst[0]:.1f} um ({worst[1]} to {worst[2]}), bound {args.distance:g} um")

    if args.revision:
        pattern = re.compile("^" + re.escape(args.revision).replace(r"\*", ".*") + "$")
        ties = {name: c for name, c in components.items() if pattern.match(name.replace("\\", ""))}
        near = []
        for name, component in ties.items():
            if component["status"] != "FIXED":
                continue
            x = component["location"][0] / units
            y = component["location"][1] / units
            near.append(min(math.hypot(x - gx, y - gy) for _, gx, gy in centres))
        results.check("revision", len(ties) == 8 and len(near) == 8 and max(near) <= 10.0,
                      f"{len(ties)} revision ties, {len(near)} FIXED, farthest {max(near, default=math.inf):.1f} um from a group")

    if args.reference:
        reference = read_def(args.reference)["components"]
        kept = {name: c for name, c in reference.items() if SPARE.match(name)}
        changed = [name for name, c in kept.items()
                   if name not in components or (components[name]["master"], components[name]["location"]) != (c["master"], c["location"])]
        results.check("kept", kept and not changed,
                      f"{len(kept)} spare cells of the placed layout, {len(changed)} removed, moved or resized {' '.join(changed[:5])}")

    area = sum(macros[c["master"]]["width"] * macros[c["master"]]["height"]
               for members in groups.values() for c in members.values())
    print(f"{'FAIL' if results.failed else 'PASS'}: {results.failed} failed, "
          f"{len(groups)} groups, {sum(len(m) for m in groups.values())} cells, {area:.1f} um2")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
