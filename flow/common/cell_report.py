#!/usr/bin/env python3
"""Cell counts of a flat netlist: total, flops, clock gates, and by module path."""
import argparse
import re
from collections import Counter


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--log", help="synthesis log, for its summary note")
    parser.add_argument("--depth", type=int, default=2, help="levels of module path to group by")
    args = parser.parse_args()

    cells = Counter()
    modules = Counter()
    flops = Counter()
    inside = False
    with open(args.netlist) as text:
        for line in text:
            if line.startswith(f"module {args.top}("):
                inside = True
            elif line.startswith("endmodule"):
                inside = False
            found = re.match(r"\s*([A-Za-z][\w$]*)\s+(\\\S+|[\w$]+)\s*\($", line) if inside else None
            if not found or found.group(1) in ("module", "input", "output", "wire"):
                continue
            cell, name = found.group(1), found.group(2).lstrip("\\")
            cells[cell] += 1
            path = re.sub(r"\[\d+\]", "[*]", name).split(".")[:-1]
            module = ".".join(path[: args.depth]) or "(top)"
            modules[module] += 1
            if re.match(r"(DFF|SDF)", cell):
                flops[module] += 1

    total = sum(cells.values())
    flop_total = sum(count for cell, count in cells.items() if re.match(r"(DFF|SDF)", cell))
    gates = sum(count for cell, count in cells.items() if cell.startswith("ICG"))
    print(f"cells        {total}")
    print(f"flops        {flop_total}")
    print(f"clock gates  {gates}")
    print()
    print(f"{'module':40s} {'cells':>8s} {'flops':>8s}")
    for module, count in sorted(modules.items()):
        print(f"{module:40s} {count:8d} {flops[module]:8d}")
    if args.log:
        print()
        with open(args.log) as text:
            for line in text:
                if "[FLOW-04" in line:
                    print(line.rstrip())


if __name__ == "__main__":
    main()
