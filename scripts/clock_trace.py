#!/usr/bin/env python3
"""Estimated against routed clock arrivals of the top, by leaf group and by stage of the tree.

Reads two traces of flow/top/clock_trace.tcl (the tree stage on estimates and the
routed top on extracted wires) and the routed DEF, and prints the groups' mean
arrivals against the mean of all registers, and each stage's delay with the layers
and length of its routed net.
"""
import argparse
import collections
import csv
import re
import statistics
import sys

GROUPS = [
    ("quad input", "u_quad_input."),
    ("quad hold", "u_quad_hold."),
    ("fill parser", "u_fill_parser."),
    ("arbiter", "u_arbiter."),
    ("output queue", "u_output_queue."),
    ("gather", "u_gather."),
    ("broadcast", "u_broadcast."),
    ("apb and registers", "u_apb_regs."),
    ("spare flops", "spare_"),
]


def read_trace(path):
    pins = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            row["early"] = float(row["early"])
            row["late"] = float(row["late"])
            row["mid"] = (row["early"] + row["late"]) / 2
            pins[(row["pin"], row["direction"])] = row
    if not pins:
        sys.exit(f"clock_trace: no pins in {path}")
    return pins


def def_units(text):
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not found:
        sys.exit("clock_trace: no UNITS in the DEF")
    return int(found.group(1))


def routed_nets(path, wanted):
    """Length per layer and pins of each wanted net, from the NETS section."""
    text = open(path).read()
    units = def_units(text)
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    lengths = {}
    scan_ports = {}
    for entry in text[start:end].split(";"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split()[1].replace("\\", "")
        ports = re.findall(r"\(\s*PIN\s+(\S+)\s*\)", entry)
        for port in ports:
            if port.startswith("scan_in") or port.startswith("scan_out"):
                pins = re.findall(r"\(\s*(\S+)\s+(SI|QN)\s*\)", entry)
                scan_ports[port] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
        if name not in wanted:
            continue
        per_layer = collections.Counter()
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
            tokens = segment.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            previous = None
            for x, y in points:
                if previous is None:
                    current = (int(x), int(y))
                else:
                    current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    per_layer[layer] += (abs(current[0] - previous[0]) + abs(current[1] - previous[1])) / units
                previous = current
        lengths[name] = per_layer
    return lengths, scan_ports


def sink_group(pin, master, scan_registers):
    inst = pin.rsplit("/", 1)[0]
    if master.startswith("fakeram"):
        return "SRAMs"
    if master.startswith("nzt_tile"):
        return "tile clock pins"
    if master.startswith("ICG"):
        return "clock gates"
    if inst in scan_registers:
        return "scan-port registers"
    for group, prefix in GROUPS:
        if inst.startswith(prefix):
            return group
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimated", required=True, help="trace of the tree stage on estimates")
    parser.add_argument("--routed", required=True, help="trace of the routed top on extracted wires")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the top")
    parser.add_argument("--stages", type=int, default=25, help="stages listed, the largest differences first")
    args = parser.parse_args()

    estimated = read_trace(args.estimated)
    routed = read_trace(args.routed)
    nets = {row["net"] for row in routed.values()}
    lengths, scan_ports = routed_nets(args.def_path, nets)
    scan_registers = {inst for pins in scan_ports.values() for inst, _ in pins}

    # sinks: loads that are not the input of a tree cell
    drivers = {key[0] for key in routed if key[1] == "driver"}
    sinks = [key for key in routed if key[1] == "load" and key[0] not in drivers and key in estimated]
    missing = [key for key in routed if key[1] == "load" and key[0] not in drivers and key not in estimated]
    registers = [key for key in sinks if not routed[key]["master"].startswith(("nzt_tile", "ICG", "fakeram"))]
    if not registers:
        sys.exit("clock_trace: no register sink in both traces")
    mean_estimated = statistics.mean(estimated[key]["mid"] for key in registers)
    mean_routed = statistics.mean(routed[key]["mid"] for key in registers)
    print(f"sinks {len(sinks)}, registers {len(registers)}, routed sinks missing from the estimate {len(missing)}")
    print(f"mean register arrival: estimated {mean_estimated:.1f} ps, routed {mean_routed:.1f} ps")
    print()

    groups = collections.defaultdict(list)
    for key in sinks:
        groups[sink_group(key[0], routed[key]["master"], scan_registers)].append(key)
    print("group                  sinks  estimated  routed   offset est  offset routed  routed-est  min   max")
    for group in sorted(groups, key=lambda name: statistics.mean(routed[k]["mid"] - estimated[k]["mid"] for k in groups[name])):
        keys = groups[group]
        est = statistics.mean(estimated[k]["mid"] for k in keys)
        rte = statistics.mean(routed[k]["mid"] for k in keys)
        deltas = [routed[k]["mid"] - estimated[k]["mid"] for k in keys]
        print(f"{group:22s} {len(keys):5d}  {est:9.1f}  {rte:7.1f}  {est - mean_estimated:+10.1f}  {rte - mean_routed:+13.1f}"
              f"  {statistics.mean(deltas):+10.1f}  {min(deltas):+5.1f} {max(deltas):+5.1f}")
    print()

    # stages: each net from its driver's input to the mean of its loads
    loads = collections.defaultdict(list)
    driver_of = {}
    for key, row in routed.items():
        if row["direction"] == "driver":
            driver_of[row["net"]] = key
        else:
            loads[row["net"]].append(key)
    totals = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    stages = []
    for net, keys in loads.items():
        driver = driver_of.get(net)
        keys = [k for k in keys if k in estimated]
        if driver is None or driver not in estimated or not keys:
            continue
        est = statistics.mean(estimated[k]["mid"] for k in keys) - estimated[driver]["mid"]
        rte = statistics.mean(routed[k]["mid"] for k in keys) - routed[driver]["mid"]
        per_layer = lengths.get(net, collections.Counter())
        length = sum(per_layer.values())
        layer = max(per_layer, key=per_layer.get) if per_layer else "none"
        stages.append((rte - est, net, len(keys), est, rte, length, per_layer, layer))
        bucket = "leaf" if all(k[0] not in drivers for k in keys) else layer
        totals[bucket][0] += est
        totals[bucket][1] += rte
        totals[bucket][2] += length
        totals[bucket][3] += 1

    print("stages by kind: leaf nets, and the rest by their main routed layer")
    print("kind    stages  estimated  routed   routed-est  wire um  ps a stage")
    for kind in sorted(totals):
        est, rte, length, count = totals[kind]
        print(f"{kind:6s}  {count:6d}  {est:9.1f}  {rte:7.1f}  {rte - est:+10.1f}  {length:7.0f}  {(rte - est) / count:+6.2f}")
    print()

    # each sink's path back to the port, its difference split by the kind of each stage
    load_net = {key[0]: routed[key]["net"] for key in routed if key[1] == "load"}
    stage_kind = {}
    for delta, net, count, est, rte, length, per_layer, layer in stages:
        stage_kind[net] = "leaf" if all(k[0] not in drivers for k in loads[net]) else layer
    kinds = sorted(set(stage_kind.values()) | {"port"})
    print("difference on each group's paths by the kind of stage, ps (routed - estimated)")
    print("group                  " + " ".join(f"{kind:>6s}" for kind in kinds) + "   levels")
    for group in sorted(groups):
        sums = collections.Counter()
        levels = 0
        for key in groups[group]:
            pin = key[0]
            for _ in range(64):
                net = load_net.get(pin)
                driver = driver_of.get(net)
                if driver is None or driver not in estimated:
                    sums["port"] += routed[(pin, "load")]["mid"] - estimated[(pin, "load")]["mid"]
                    break
                stage = (routed[(pin, "load")]["mid"] - routed[driver]["mid"]) - \
                        (estimated[(pin, "load")]["mid"] - estimated[driver]["mid"])
                sums[stage_kind.get(net, "leaf")] += stage
                levels += 1
                pin = driver[0]
                if (pin, "load") not in routed or (pin, "load") not in estimated:
                    sums["port"] += routed[driver]["mid"] - estimated[driver]["mid"]
                    break
        count = len(groups[group])
        print(f"{group:22s} " + " ".join(f"{sums[kind] / count:+6.1f}" for kind in kinds) + f"   {levels / count:5.1f}")
    print()

    # cells of the tree that the steps after it resized or moved
    resized = moved = 0
    for key, row in routed.items():
        if row["direction"] != "driver" or key not in estimated:
            continue
        before = estimated[key]
        if before["master"] != row["master"]:
            resized += 1
        if abs(float(before["x"]) - float(row["x"])) + abs(float(before["y"]) - float(row["y"])) > 0.01:
            moved += 1
    added = sum(1 for key in routed if key[1] == "driver" and key not in estimated)
    print(f"tree cells after the tree stage: {resized} resized, {moved} moved, {added} added")

    # wire capacitance as estimated and as extracted, by kind of stage
    caps = {}
    for kind in ("estimated", "routed"):
        path = getattr(args, kind).rsplit(".", 1)[0] + "_nets.tsv"
        with open(path) as handle:
            caps[kind] = {row["net"]: float(row["wire_cap"]) for row in csv.DictReader(handle, delimiter="\t")}
    print("wire capacitance of the clock nets, fF, and routed length, um")
    print("kind    nets  estimated  extracted  extracted/estimated  wire um  extracted fF/um")
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for net, kind in stage_kind.items():
        if net not in caps["estimated"] or net not in caps["routed"]:
            continue
        bucket = sums[kind]
        bucket[0] += 1
        bucket[1] += caps["estimated"][net]
        bucket[2] += caps["routed"][net]
        bucket[3] += sum(lengths.get(net, {}).values())
    for kind in sorted(sums):
        count, est, ext, length = sums[kind]
        print(f"{kind:6s}  {count:4d}  {est:9.1f}  {ext:9.1f}  {ext / est if est else 0:19.2f}  {length:7.0f}  {ext / length if length else 0:15.3f}")
    print()
    print(f"the {args.stages} stages that routing changed most")
    print("routed-est  estimated  routed  loads  wire um  layers                     net")
    for delta, net, count, est, rte, length, per_layer, _ in sorted(stages, key=lambda item: abs(item[0]), reverse=True)[:args.stages]:
        layers = " ".join(f"{name}:{value:.0f}" for name, value in sorted(per_layer.items()))
        print(f"{delta:+10.1f}  {est:9.1f}  {rte:6.1f}  {count:5d}  {length:7.0f}  {layers:26s} {net}")


if __name__ == "__main__":
    main()
