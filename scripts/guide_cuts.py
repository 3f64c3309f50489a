#!/usr/bin/env python3
"""Wires of a global route across cut lines, by layer, against the tracks that cross them."""

import argparse
import sys
from collections import defaultdict

# track pitch in um as the global router reads it for ASAP7
PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}


def read_guides(path, unit):
    segments = []
    net = None
    with open(path) as guides:
        for number, line in enumerate(guides, 1):
            words = line.split()
            if not words:
                continue
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5:
                x0, y0, x1, y1 = (int(word) / unit for word in words[:4])
                segments.append((net, words[4], x0, y0, x1, y1))
            elif words[0] not in "()":
                sys.exit(f"FAIL  {path}:{number}: cannot parse: {line.rstrip()}")
    if not segments:
        sys.exit(f"FAIL  {path}: no guides")
    return segments


def parse_cut(text):
    # name:x=POSITION:LOW-HIGH crosses wires along x, name:y=... wires along y
    try:
        name, line, span = text.split(":")
        axis, position = line.split("=")
        low, high = span.split("-")
        if axis not in ("x", "y"):
            raise ValueError
        return name, axis, float(position), float(low), float(high)
    except ValueError:
        sys.exit(f"FAIL  cut {text}: expected NAME:x=POSITION:LOW-HIGH or NAME:y=...")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guide", required=True)
    parser.add_argument("--unit", type=int, default=1000)
    parser.add_argument("--cut", action="append", required=True)
    args = parser.parse_args()

    segments = read_guides(args.guide, args.unit)
    for text in args.cut:
        name, axis, position, low, high = parse_cut(text)
        nets = defaultdict(set)
        for net, layer, x0, y0, x1, y1 in segments:
            if layer not in PITCH:
                continue
            if axis == "x":
                # a cut at x = position meets wires that run along x on horizontal layers
                if layer in HORIZONTAL and x0 < position < x1 and y1 > low and y0 < high:
                    nets[layer].add(net)
            elif layer not in HORIZONTAL and y0 < position < y1 and x1 > low and x0 < high:
                nets[layer].add(net)
        layers = sorted(HORIZONTAL if axis == "x" else set(PITCH) - HORIZONTAL)
        parts = []
        total = 0
        tracks_total = 0
        for layer in layers:
            tracks = int((high - low) / PITCH[layer])
            total += len(nets[layer])
            tracks_total += tracks
            parts.append(f"{layer} {len(nets[layer])}/{tracks} ({100.0 * len(nets[layer]) / tracks:.0f}%)")
        print(f"cut {name:22s} {axis}={position:.1f} over {low:.1f}-{high:.1f}: {total} wires on "
              f"{tracks_total} tracks ({100.0 * total / tracks_total:.0f}%); " + ", ".join(parts))


if __name__ == "__main__":
    main()
