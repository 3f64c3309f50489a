#!/usr/bin/env python3
"""Compare two DEF files of one design: cells added, removed, moved or
resized, nets whose pins changed and nets whose wiring changed. With
--expect, every net whose wiring changed must be listed there (one name a
line), and a cell that is added, removed, moved or resized fails."""

import argparse
import re
import sys


def sections(path):
    text = open(path).read()
    result = {}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise SystemExit(f"def_compare: {path} has no {name} section")
        result[name] = [entry.strip() for entry in re.split(r"^\s*- ", match.group(1), flags=re.M) if entry.strip()]
    for name in ("DIEAREA", "ROW"):
        result[name] = re.findall(rf"^{name} .*$", text, re.M)
    return result


def components(entries):
    cells = {}
    for entry in entries:
        match = re.match(r"(\S+) (\S+)(.*);", entry, re.S)
        if not match:
            raise SystemExit(f"def_compare: unread component: {entry[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        cells[match.group(1)] = (match.group(2), place.groups() if place else None)
    return cells


def nets(entries):
    result = {}
    for entry in entries:
        name = entry.split()[0]
        body = entry[len(name):]
        cut = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", body)
        pins = body[:cut.start()] if cut else body
        wiring = body[cut.start():] if cut else ""
        pins = " ".join(sorted(re.findall(r"\(\s*\S+\s+\S+\s*\)", re.sub(r"\+ USE \w+", "", pins))))
        result[name] = (pins, " ".join(wiring.split()))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--expect", help="file of the nets whose wiring may change")
    parser.add_argument("--list", help="write the nets whose wiring changed to this file")
    args = parser.parse_args()
    before, after = sections(args.before), sections(args.after)
    failures = 0

    for name in ("DIEAREA", "ROW", "PINS", "SPECIALNETS"):
        same = before[name] == after[name]
        print(f"{name:12} {'unchanged' if same else 'CHANGED'}")
        failures += not same

    old_cells, new_cells = components(before["COMPONENTS"]), components(after["COMPONENTS"])
    added = sorted(set(new_cells) - set(old_cells))
    removed = sorted(set(old_cells) - set(new_cells))
    moved = sorted(name for name in set(old_cells) & set(new_cells) if old_cells[name][1] != new_cells[name][1])
    resized = sorted(name for name in set(old_cells) & set(new_cells) if old_cells[name][0] != new_cells[name][0])
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        print(f"cells {label:8} {len(names)}" + ("" if not names else "  " + " ".join(names[:10])))
        failures += len(names)

    old_nets, new_nets = nets(before["NETS"]), nets(after["NETS"])
    new_names = sorted(set(new_nets) - set(old_nets))
    gone = sorted(set(old_nets) - set(new_nets))
    repinned = sorted(name for name in set(old_nets) & set(new_nets) if old_nets[name][0] != new_nets[name][0])
    rewired = sorted(name for name in set(new_nets) if name not in old_nets or old_nets[name][1] != new_nets[name][1])
    print(f"nets new       {len(new_names)}  " + " ".join(new_names))
    print(f"nets removed   {len(gone)}  " + " ".join(gone))
    print(f"nets repinned  {len(repinned)}  " + " ".join(repinned))
    print(f"nets rewired   {len(rewired)} of {len(new_nets)}")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("".join(name + "\n" for name in rewired))
    if args.expect:
        expected = {line.strip() for line in open(args.expect) if line.strip()}
        others = [name for name in rewired if name not in expected]
        print(f"nets rewired beyond the patch's {len(expected)}: {len(others)}  " + " ".join(others))
        failures += len(others)
        failures += len(gone)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
