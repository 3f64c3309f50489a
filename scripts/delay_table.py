#!/usr/bin/env python3
"""Delay cells of several layouts side by side, by endpoint group and hold requirement.

Each argument is NAME=REPORT, a report of flow/top/delay_cells.tcl.
"""
import collections
import re
import sys


def read(path):
    groups = collections.Counter()
    total = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"delay group (.+?)\s{2,}(.+?)\s+(\d+)$", line.rstrip())
            if found:
                groups[(found.group(1).strip(), found.group(2).strip())] += int(found.group(3))
            found = re.match(r"delay cells (\d+)$", line.strip())
            if found:
                total = int(found.group(1))
    if total is None or not groups:
        sys.exit(f"delay_table: no counts in {path}")
    if sum(groups.values()) != total:
        sys.exit(f"delay_table: the groups of {path} add up to {sum(groups.values())}, not {total}")
    return groups, total


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: delay_table.py NAME=REPORT ...")
    layouts = []
    for argument in sys.argv[1:]:
        name, _, path = argument.partition("=")
        layouts.append((name, *read(path)))
    rows = sorted({key for _, groups, _ in layouts for key in groups},
                  key=lambda key: -max(groups[key] for _, groups, _ in layouts))
    width = max(len(f"{target}, {cause}") for target, cause in rows)
    print(f"{'endpoint group, requirement':{width}s}  " + "  ".join(f"{name:>7s}" for name, _, _ in layouts))
    for key in rows:
        label = f"{key[0]}, {key[1]}"
        print(f"{label:{width}s}  " + "  ".join(f"{groups[key]:7d}" for _, groups, _ in layouts))
    print(f"{'top':{width}s}  " + "  ".join(f"{total:7d}" for _, _, total in layouts))


if __name__ == "__main__":
    main()
