#!/usr/bin/env python3
"""Size a block's die from its synthesized netlist, for the floorplan."""
import argparse
import gzip
import json
import math
import re
import sys


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = None
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell is not None:
                    areas.setdefault(cell, float(found.group(1)))
                    cell = None
    return areas


def read_netlist(path, top):
    counts = {}
    pins = {"input": 0, "output": 0}
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith(f"module {top}("):
                inside = True
            elif line.startswith("endmodule"):
                inside = False
            if not inside:
                continue
            found = re.match(r"\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?[\w\\\[\]$.]+\s*;", line)
            if found:
                width = 1
                if found.group(2):
                    width = abs(int(found.group(3)) - int(found.group(4))) + 1
                pins[found.group(1)] += width
                continue
            found = re.match(r"\s*([A-Za-z][\w$]*)\s+\\?\S+\s*\($", line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts, pins


def snap(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--swap", action="append", default=[], help="FROM=TO cell swaps made after the floorplan")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--pin-pitch", type=float, action="append", required=True,
                        help="pin pitch in um on each layer that the edge's pins may use")
    parser.add_argument("--pin-edge-share", type=float, default=0.8,
                        help="share of the edge that pins may take, the rest kept off the corners")
    parser.add_argument("--row", type=float, default=0.27)
    parser.add_argument("--site", type=float, default=0.054)
    parser.add_argument("--margin", type=float, default=1.08)
    parser.add_argument("--make", required=True, help="make include with DIE_AREA and CORE_AREA")
    parser.add_argument("--record", required=True, help="JSON record of the figures")
    args = parser.parse_args()

    areas = read_areas(args.lib)
    counts, pins = read_netlist(args.netlist, args.top)
    missing = sorted(cell for cell in counts if cell not in areas)
    if missing:
        sys.exit(f"block_size: no area for {', '.join(missing)}")

    swaps = dict(item.split("=", 1) for item in args.swap)
    synth_area = sum(areas[cell] * count for cell, count in counts.items())
    scan_area = sum(areas[swaps.get(cell, cell)] * count for cell, count in counts.items())

    core_area = scan_area / args.utilization
    side = math.sqrt(core_area)
    signal_pins = pins["input"] + pins["output"]
    pins_per_um = sum(1.0 / pitch for pitch in args.pin_pitch)
    width_for_pins = signal_pins / pins_per_um / args.pin_edge_share

    width = snap(max(side, width_for_pins), args.site)
    height = snap(core_area / width, args.row)
    margin = args.margin
    die = (0.0, 0.0, round(width + 2 * margin, 4), round(height + 2 * margin, 4))
    core = (margin, margin, round(margin + width, 4), round(margin + height, 4))

    with open(args.make, "w") as out:
        out.write(f"export DIE_AREA = {' '.join(f'{v:g}' for v in die)}\n")
        out.write(f"export CORE_AREA = {' '.join(f'{v:g}' for v in core)}\n")

    record = {
        "cells": sum(counts.values()),
        "synth_area_um2": round(synth_area, 3),
        "scan_area_um2": round(scan_area, 3),
        "utilization": args.utilization,
        "core_width_um": round(width, 3),
        "core_height_um": round(height, 3),
        "core_area_um2": round(width * height, 3),
        "signal_pins": signal_pins,
        "pins_per_um": round(pins_per_um, 3),
        "width_for_pins_um": round(width_for_pins, 3),
        "die": die,
        "core": core,
    }
    with open(args.record, "w") as out:
        json.dump(record, out, indent=2)
        out.write("\n")
    print(json.dumps(record))


if __name__ == "__main__":
    main()
