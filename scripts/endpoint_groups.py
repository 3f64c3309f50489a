#!/usr/bin/env python3
"""Sort a dump of endpoint slacks (scripts/endpoint_slacks.tcl) into groups by register and pin names."""
import argparse
import re
import sys

GROUPS = ["T1", "T2", "T3", "broadcast", "stall", "SRAM read", "gather", "output queue", "arbiter",
          "quad", "fill", "pass mask", "apb", "scan", "other"]
PORT_GROUPS = [("quad_", "quad"), ("fill_", "fill"), ("pm_", "pass mask"), ("apb_", "apb"), ("scan_", "scan")]
TILE_PORT_GROUPS = [("in_", "broadcast"), ("stall", "stall"), ("out_", "gather"), ("scan_", "scan")]
FIELDS = 11


class DumpError(Exception):
    pass


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def is_port(pin):
    return "/" not in pin


def tile_stage(cell):
    leaf = cell.rsplit("/", 1)[-1].rsplit(".", 1)[-1]
    leaf = re.sub(r"\$.*", "", leaf)
    leaf = re.sub(r"\[\d+\]", "", leaf)
    if leaf.startswith("out_"):
        return "T3"
    match = re.search(r"(?:^|_)t([0-2])(?:_|$)", leaf)
    return "T" + match.group(1) if match else None


def port_group(port, table):
    for prefix, group in table:
        if port.startswith(prefix):
            return group
    return "other"


def classify(start, end, tile_level):
    ports = TILE_PORT_GROUPS if tile_level else PORT_GROUPS
    if is_port(start):
        return port_group(start, ports)
    if is_port(end):
        return port_group(end, ports)
    if end.endswith("/SI"):
        return "scan"
    start_cell, end_cell = instance(start), instance(end)
    in_tile = tile_level or re.match(r"u_tile\d+/", end) is not None
    if start_cell.startswith("u_arbiter.stall_") and (end.endswith("/ENA") or re.fullmatch(r"u_tile\d+/stall", end)):
        return "stall"
    if start_cell.startswith("u_broadcast.") and re.match(r"u_tile\d+/", end):
        return "broadcast"
    if re.match(r"u_(plane|raw)_store\..*u_ram$", start_cell) and end_cell.startswith("u_broadcast."):
        return "SRAM read"
    if in_tile:
        stage = tile_stage(end_cell)
        if stage in ("T1", "T2", "T3"):
            return stage
    for prefix, group in (("u_gather.", "gather"), ("u_output_queue.", "output queue"), ("u_arbiter.", "arbiter")):
        if end_cell.startswith(prefix):
            return group
    return "other"


def number(text, line_number):
    try:
        return float(text)
    except ValueError:
        raise DumpError(f"line {line_number}: not a number: {text}")


def read_dump(path):
    header = None
    endpoints = []
    total = None
    with open(path) as dump:
        for line_number, line in enumerate(dump, 1):
            words = line.split()
            if total is not None:
                raise DumpError(f"line {line_number}: text after the endpoint count: {line.rstrip()}")
            if line_number == 1:
                if len(words) != 8 or words[0::2] != ["level", "side", "limit", "sdc"] or words[3] not in ("max", "min"):
                    raise DumpError(f"line 1: not a dump header: {line.rstrip()}")
                header = {"level": words[1], "side": words[3], "limit": number(words[5], 1), "sdc": words[7]}
            elif line.startswith("#"):
                continue
            elif words and words[0] == "endpoint" and len(words) == FIELDS:
                values = [number(word, line_number) for word in words[4:]]
                slack = number(words[1], line_number)
                if slack > header["limit"]:
                    raise DumpError(f"line {line_number}: slack {slack} is over the limit {header['limit']}")
                endpoints.append({"slack": slack, "end": words[2], "start": words[3],
                                  "launch": values[0], "data": values[1], "required": values[2],
                                  "cells": int(values[3]), "slvt": int(values[4]),
                                  "cell_ps": values[5], "wire_ps": values[6]})
            elif len(words) == 2 and words[0] == "endpoints" and words[1].isdigit():
                total = int(words[1])
            else:
                raise DumpError(f"line {line_number}: cannot parse: {line.rstrip()}")
    if header is None:
        raise DumpError("empty dump")
    if total is None:
        raise DumpError("no endpoint count at the end, so the dump is cut short")
    if total != len(endpoints):
        raise DumpError(f"the dump counts {total} endpoints but holds {len(endpoints)}")
    return header, endpoints


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump")
    parser.add_argument("--aim", type=float, required=True, help="slack aim in ps")
    args = parser.parse_args()

    try:
        header, endpoints = read_dump(args.dump)
    except (DumpError, OSError) as error:
        sys.exit(f"endpoint_groups: {args.dump}: {error}")
    if args.aim > header["limit"]:
        sys.exit(f"endpoint_groups: aim {args.aim} ps is above the dump's limit {header['limit']} ps")

    tile_level = header["level"] == "tile"
    grouped = {group: [] for group in GROUPS}
    for endpoint in endpoints:
        grouped[classify(endpoint["start"], endpoint["end"], tile_level)].append(endpoint)
    if sum(len(members) for members in grouped.values()) != len(endpoints):
        sys.exit("endpoint_groups: endpoints lost in grouping")

    kind = "setup" if header["side"] == "max" else "hold"
    print(f"{header['level']} {kind}, {len(endpoints)} endpoints under {header['limit']:g} ps, aim {args.aim:+g} ps, "
          f"sdc {header['sdc']}")
    print(f"{'group':<13} {'failing':>7} {'under aim':>9} {'worst':>7} {'needs':>6}  worst path")
    worst = {}
    for group in GROUPS:
        members = grouped[group]
        if not members:
            print(f"{group:<13} {0:>7} {0:>9} {'-':>7} {'-':>6}")
            continue
        worst[group] = min(members, key=lambda endpoint: endpoint["slack"])
        failing = sum(endpoint["slack"] < 0 for endpoint in members)
        under = sum(endpoint["slack"] < args.aim for endpoint in members)
        slack = worst[group]["slack"]
        print(f"{group:<13} {failing:>7} {under:>9} {slack:>7.1f} {max(0.0, args.aim - slack):>6.1f}  "
              f"{worst[group]['start']} -> {worst[group]['end']}")

    if worst:
        print()
        print("worst path of each group: launch (clock and clock to output), data, required; cells, SLVT, cell and wire ps")
    for group, path in worst.items():
        print(f"{group:<13} {path['slack']:.1f}  launch {path['launch']:.1f}  data {path['data']:.1f}  "
              f"required {path['required']:.1f}  {path['cells']} cells, {path['slvt']} SLVT, "
              f"{path['cell_ps']:.1f} ps in cells, {path['wire_ps']:.1f} ps in wires")

    if grouped["other"]:
        print()
        print(f"other, {len(grouped['other'])} endpoints under the limit")
        for endpoint in sorted(grouped["other"], key=lambda endpoint: endpoint["slack"]):
            print(f"  {endpoint['slack']:.1f}  {endpoint['start']} -> {endpoint['end']}")

if __name__ == "__main__":
    main()
