#!/usr/bin/env python3
"""Power sources of nzt_top for sign-off: points on each rail's M9 straps
under the pads of that rail's bumps, read from a DEF with the grid."""

import argparse
import re


def straps(path, layer):
    found = {}
    net = None
    section = False
    with open(path) as text:
        for line in text:
            if line.startswith("SPECIALNETS"):
                section = True
            elif line.startswith("END SPECIALNETS"):
                break
            if not section:
                continue
            named = re.match(r"\s*- (\S+)", line)
            if named:
                net = named.group(1)
            shape = re.search(rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
            if shape and net:
                width, x0, y0, x1, y1 = shape.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                found.setdefault(net, []).append((int(x0), int(y0), int(x1), int(y1)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width, um")
    parser.add_argument("--points", type=int, default=3, help="points along a strap under a pad")
    parser.add_argument("--unit", type=int, default=1000)
    parser.add_argument("--vsrc", help="also write NET.vsrc files (x, y, size, volts) into this folder")
    parser.add_argument("--volts", type=float, default=0.7, help="supply for the VDD sources")
    parser.add_argument("--first-x", type=float, help="x of the first VDD bump column, um, in place of the centred field")
    args = parser.parse_args()

    with open(args.def_file) as text:
        die = next(line for line in text if line.startswith("DIEAREA"))
    x0, y0, x1, y1 = [int(v) / args.unit for v in re.findall(r"-?\d+", die)]

    # each rail's bumps on the pitch, VSS half a pitch from VDD in x and y, and
    # the field centred on the die so that both rails have as many bumps
    half = args.pad / 2
    margins = []
    for low, high in ((x0, x1), (y0, y1)):
        count = int((high - low - args.pad - args.pitch / 2) // args.pitch) + 1
        margins.append(low + (high - low - (count - 1) * args.pitch - args.pitch / 2) / 2)
    if args.first_x is not None:
        margins[0] = args.first_x
    for net, shapes in sorted(straps(args.def_file, "M9").items()):
        points = []
        shift = args.pitch / 2 if net == "VSS" else 0.0
        bumps = [(bx, by)
                 for bx in frange(margins[0] + shift, x1 - half, args.pitch)
                 for by in frange(margins[1] + shift, y1 - half, args.pitch)]
        for bx, by in bumps:
            for sx0, sy0, sx1, sy1 in shapes:
                x = sx0 / args.unit
                if abs(x - bx) > half:
                    continue
                for k in range(args.points):
                    y = by - half + args.pad * (k + 0.5) / args.points
                    if sy0 / args.unit <= y <= sy1 / args.unit:
                        points.append((x, round(y, 3)))
        if args.vsrc:
            volts = args.volts if net == "VDD" else 0.0
            with open(f"{args.vsrc}/{net}.vsrc", "w") as out:
                out.writelines(f"{x:.3f}, {y:.3f}, 1.6, {volts}\n" for x, y in points)
        body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [{body}]")
        print(f"# {net}: {len(bumps)} bumps, {len(points)} points")


def frange(start, stop, step):
    value = start
    while value <= stop:
        yield value
        value += step


if __name__ == "__main__":
    main()
