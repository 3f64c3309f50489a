#!/usr/bin/env python3
"""Revision 0x02 in the metal layers: the patch logic on release 1.2's routed
top, mapped onto its spare groups and revision ties.

The existing nets that the patch reads are found by the function that they
compute of the registers and ports, and each spare cell is taken from the
nearest group that still has one of its kind. The result is checked by
simulation against the resynthesized patched RTL before any edit is written.
"""

import argparse
import fnmatch
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import eco_signatures as sig  # noqa: E402

REG = "reg:u_apb_regs.u_reg_file."
PORT = "reg:u_apb_regs.u_port."


def var(name):
    return name


# registers and ports that the patch logic reads, by their RTL names
V = {
    "pending": REG + "pending_q$_DFF_P_",
    "write": REG + "write_q$_DFFE_PP_",
    "wdata1": REG + "wdata_q[1]$_DFFE_PP_",
    "event": REG + "single_second_q[3]$_DFF_P_",
    "error": REG + "fill_error_status_q$_DFFE_PP_",
    "rst_core": "reg:u_reset_sync.rst_out_n$_DFF_P_",
    "rst_apb": "reg:u_apb_regs.u_apb_reset_sync.rst_out_n$_DFF_P_",
    "psel": "port:apb_psel",
    "penable": "port:apb_penable",
    "pwrite": "port:apb_pwrite",
    "pready": PORT + "apb_pready$_DFF_P_",
    "req": PORT + "req$_DFFE_PP_",
}
INDEX = [REG + f"index_q[{bit}]$_DFFE_PP_" for bit in range(4)]
PADDR = [f"port:apb_paddr[{bit}]" for bit in range(2, 12)]


def p(patterns, name):
    return patterns[V[name]] if name in V else patterns[name]


# existing nets, by function: name, support, function of the patterns. Where a
# signal is also found in another form, the form whose nets are wired on the
# patch's layers was taken, so that the upper masks are kept (pwrite, the
# STATUS decode and pending_q with write_q each have one net only, wired up to
# M5 or M6).
EXISTING = [
    ("access", [V[n] for n in ("rst_apb", "psel", "penable", "pready", "req")],
     lambda q, m: p(q, "rst_apb") & p(q, "psel") & p(q, "penable") & ~p(q, "pready") & ~p(q, "req")),
    ("id_hit", PADDR, lambda q, m: m & ~(sum_or(q, PADDR))),
    ("pwrite_n", [V["pwrite"]], lambda q, m: ~p(q, "pwrite")),
    ("index0_n", INDEX[:1], lambda q, m: ~q[INDEX[0]]),
    ("index1", INDEX[1:2], lambda q, m: q[INDEX[1]]),
    ("index2_n", INDEX[2:3], lambda q, m: ~q[INDEX[2]]),
    ("index3_n", INDEX[3:4], lambda q, m: ~q[INDEX[3]]),
    ("pending_n", [V["pending"]], lambda q, m: ~p(q, "pending")),
    ("write_n", [V["write"]], lambda q, m: ~p(q, "write")),
    ("wdata1_n", [V["wdata1"]], lambda q, m: ~p(q, "wdata1")),
    ("event", [V["event"]], lambda q, m: p(q, "event")),
    ("error", [V["error"]], lambda q, m: p(q, "error")),
    ("rst_core", [V["rst_core"]], lambda q, m: p(q, "rst_core")),
]


def sum_or(patterns, names):
    value = 0
    for name in names:
        value |= patterns[name]
    return value


# the patch: new nets from spare cells; 'cut' moves an endpoint's pin onto a new net
# and leaves the old net as an input of the patch under the name old:ENDPOINT
OVERRUN = "overrun"
PATCH = [
    # APB port: a write to ID fails
    ("apb", "id_access_n", "NAND2", {"A": "access", "B": "id_hit"}),
    ("apb", "id_write", "NOR2", {"A": "id_access_n", "B": "pwrite_n"}),
    ("apb", "slverr_d", "AO22", {"A1": "id_write", "A2": "id_write", "B1": "old:slverr", "B2": "old:slverr"}),
    # register file: FILL_OVERRUN, the STATUS decode and the read; the flop comes
    # first, from the area that holds the register file
    ("overrun", "overrun_n", "SDFH", {"D": "overrun_d"}),
    ("regs", "index_low_n", "NAND2", {"A": "index0_n", "B": "index1"}),
    ("regs", "index_high_n", "NAND2", {"A": "index2_n", "B": "index3_n"}),
    ("regs", "index_status", "NOR2", {"A": "index_low_n", "B": "index_high_n"}),
    ("regs", "overrun_pending", "NOR2", {"A": "pending_n", "B": "overrun_n"}),
    ("regs", "rdata1_d", "AO22", {"A1": "overrun_pending", "A2": "index_status", "B1": "old:rdata1", "B2": "old:rdata1"}),
    ("regs", "pending_write", "NOR2", {"A": "pending_n", "B": "write_n"}),
    ("regs", "status_write_n", "NAND2", {"A": "pending_write", "B": "index_status"}),
    ("regs", "overrun_clear", "NOR2", {"A": "status_write_n", "B": "wdata1_n"}),
    ("regs", "overrun_set_n", "NAND2", {"A": "event", "B": "error"}),
    ("regs", "overrun_next", "OAI21", {"A1": "overrun_n", "A2": "overrun_clear", "B": "overrun_set_n"}),
    ("regs", "overrun_d_n", "NAND2", {"A": "rst_core", "B": "overrun_next"}),
    ("regs", "overrun_d", "INV", {"A": "overrun_d_n"}),
]
OUTPUT_PIN = {"NAND2": "Y", "NOR2": "Y", "INV": "Y", "AO22": "Y", "OAI21": "Y", "AOI21": "Y", "XOR2": "Y", "SDFH": "QN"}
KIND_CELL = {"NAND2": "nand2", "NOR2": "nor2", "INV": "inv", "AO22": "ao22", "OAI21": "oai21",
             "AOI21": "aoi21", "XOR2": "xor2", "SDFH": "sdfh"}
# endpoints whose pin is cut over to a patch net
CUTS = {
    "slverr": ("u_apb_regs.u_port.apb_pslverr$_DFF_P_", "D", "slverr_d"),
    "rdata1": ("u_apb_regs.u_reg_file.ack_rdata[1]$_DFFE_PP_", "D", "rdata1_d"),
}
# the register that the spare flop becomes, as the resynthesized netlist names it
NEW_REGISTER = "u_apb_regs.u_reg_file.fill_overrun_status_q$_DFFE_PP_"
# where each part of the patch is anchored: the endpoint it feeds
ANCHOR = {"apb": "u_apb_regs.u_port.apb_pslverr$_DFF_P_", "regs": "u_apb_regs.u_reg_file.ack_rdata[1]$_DFFE_PP_",
          "overrun": "u_apb_regs.u_reg_file.fill_error_status_q$_DFFE_PP_"}
# the area whose groups the flop may come from
FLOP_AREA = "gather"
# the revision byte: bits 0 and 1 trade tie cells
REVISION = [("u_apb_regs.u_port.u_revision.u_bit0", "H", 1), ("u_apb_regs.u_port.u_revision.u_bit1", "L", 0)]


def read_def(path):
    """Placement of every component, in microns, and the areas' groups."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for name, cell, x, y in re.findall(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        places[name.replace("\\", "")] = (cell, int(x) / units, int(y) / units)
    return places


def clock_root(netlist, net):
    """Follow a clock net up through buffers and inverters to its source."""
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin in ("Y", "GCLK"):
            if pins.get(pin):
                drivers[pins[pin][0]] = (name, cell, pins)
    path = []
    while net in drivers:
        name, cell, pins = drivers[net]
        path.append(cell)
        if "GCLK" in pins:
            return "gated", path
        net = pins["A"][0]
    return net, path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="release netlist of the routed top")
    parser.add_argument("--def", dest="def_file", required=True, help="release DEF of the routed top")
    parser.add_argument("--release-synth", required=True)
    parser.add_argument("--eco-synth", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--low-top", default="M4", help="top layer of the patch's wires")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    report = open(os.path.join(args.out, "plan.txt"), "w")

    def say(line=""):
        print(line)
        report.write(line + "\n")

    sig.read_lef_directions(args.lef)
    functions = sig.read_functions()
    routed = sig.Netlist(args.routed, functions)
    old = sig.Netlist(args.release_synth, functions)
    new = sig.Netlist(args.eco_synth, functions)
    places = read_def(args.def_file)

    # netlist difference of the two syntheses
    say("netlist difference, release synthesis to patched synthesis")
    old_ends, new_ends = sig.endpoints(old), sig.endpoints(new)
    changed = []
    for key in sorted(set(old_ends) | set(new_ends)):
        if fnmatch.fnmatchcase(key, "port:scan_out*"):
            continue
        if key not in old_ends:
            verdict = "added"
        elif key not in new_ends:
            verdict = "removed"
        else:
            verdict = sig.compare(old, old_ends[key], new, new_ends[key])
        if not verdict.startswith("equal"):
            support = new.support(new_ends.get(key, old_ends.get(key))) if key in new_ends else None
            changed.append(key)
            say(f"  {verdict:8} {key}  cone of {len(support) if support else '-'} variables")
    say(f"  {len(changed)} endpoints differ of {len(set(old_ends) | set(new_ends))}")

    # existing nets by function, the copy nearest the part's anchor
    def position(instance):
        cell, x, y = places[instance]
        return x, y

    def net_pins(net):
        pins = []
        for name, (cell, connections) in routed.instances.items():
            for pin, nets in connections.items():
                if net in nets:
                    pins.append(name)
        return pins

    pin_index = {}
    for name, (cell, connections) in routed.instances.items():
        for pin, nets in connections.items():
            for net in nets:
                pin_index.setdefault(net, []).append((name, pin))

    placed_on = {}

    def distance(point, net):
        points = [position(name) for name, _ in pin_index.get(net, []) if name in places]
        points += placed_on.get(net, [])
        return min(abs(point[0] - x) + abs(point[1] - y) for x, y in points) if points else math.inf

    import def_compare
    wiring = def_compare.nets(def_compare.sections(args.def_file)["NETS"])
    low_top = int(args.low_top.lstrip("M"))

    def top_layer(net):
        levels = [int(level) for level in re.findall(r"\bM(\d)\b", wiring.get(net, ("", ""))[1])]
        return max(levels, default=0)

    found = {}
    say("")
    say("existing nets that the patch reads")
    users = {}
    for part, output, kind, inputs in PATCH:
        for source in inputs.values():
            users.setdefault(source, part)
    for name, support, function in EXISTING:
        patterns, mask = sig.exhaustive(support)
        target = function(patterns, mask) & mask
        candidates = []
        for net in list(routed.gate) + list(routed.variable):
            cone = routed.support(net, limit=len(support))
            if not cone or not cone <= frozenset(support):
                continue
            if routed.evaluate([net], patterns, mask)[0] == target:
                candidates.append(net)
        if not candidates:
            raise SystemExit(f"plan: no net computes {name}")
        anchor = position(ANCHOR[users[name]])
        best = min(candidates, key=lambda net: (top_layer(net) > low_top, distance(anchor, net), net))
        found[name] = best
        say(f"  {name:18} {best}  ({len(candidates)} nets compute it; this one {distance(anchor, best):.1f} um"
            f" from the anchor, wired up to M{top_layer(best)})")
    for label, (instance, pin, _) in CUTS.items():
        found["old:" + label] = routed.instances[instance][1][pin][0]
        say(f"  {'old:' + label:18} {found['old:' + label]}  (the {pin} net of {instance}, cut from it)")

    # spare groups and their free cells
    groups = {}
    for name, (cell, x, y) in places.items():
        match = re.match(r"spare_(\w+?)_(\d+)_([a-z0-9]+)_(\d+)$", name)
        if match:
            group = f"spare_{match.group(1)}_{match.group(2)}"
            groups.setdefault(group, {"area": match.group(1), "cells": {}, "x": [], "y": []})
            groups[group]["cells"].setdefault(match.group(3), []).append(name)
            groups[group]["x"].append(x)
            groups[group]["y"].append(y)
    for group in groups.values():
        group["centre"] = (sum(group["x"]) / len(group["x"]), sum(group["y"]) / len(group["y"]))
        for cells in group["cells"].values():
            cells.sort()

    # each spare from the nearest group with one of its kind left
    nets = dict(found)
    mapping = []
    for part, output, kind, inputs in PATCH:
        anchor = position(ANCHOR[part])
        joined = [nets[source] for source in inputs.values() if source in nets]
        cell_kind = KIND_CELL[kind]

        def cost(group):
            x, y = groups[group]["centre"]
            reach = [distance((x, y), net) for net in joined]
            reach = [value for value in reach if value < math.inf]
            if not reach:
                reach = [abs(anchor[0] - x) + abs(anchor[1] - y)]
            return (max(reach), sum(reach), group)

        options = sorted((group for group in groups if groups[group]["cells"].get(cell_kind)
                          and (kind != "SDFH" or groups[group]["area"] == FLOP_AREA)), key=cost)
        if not options:
            raise SystemExit(f"plan: no spare {cell_kind} left")
        group = options[0]
        instance = groups[group]["cells"][cell_kind].pop(0)
        if kind == "SDFH":
            root, path = clock_root(routed, routed.instances[instance][1]["CLK"][0])
            if root != "clk":
                raise SystemExit(f"plan: {instance} is clocked from {root}, not the ungated tree")
        nets[output] = "eco_" + output
        for source in list(inputs.values()) + [output]:
            if source in nets:
                placed_on.setdefault(nets[source], []).append(position(instance))
        mapping.append((part, output, kind, instance, group, groups[group]["area"], inputs))

    # check by simulation: the routed netlist with the patch against the patched synthesis
    patched = apply(routed, mapping, nets)
    say("")
    say("patched routed netlist against the patched synthesis")
    renamed = {"reg:" + instance: "reg:" + NEW_REGISTER for _, _, kind, instance, _, _, _ in mapping if kind == "SDFH"}
    for original, target in renamed.items():
        rename_variable(patched, original[4:], target[4:])
    patched_ends = sig.endpoints(patched)
    for original, target in renamed.items():
        patched_ends[target] = patched_ends.pop(original)
    failures = 0
    checked = 0
    randomly = 0
    for key in sorted(new_ends):
        if fnmatch.fnmatchcase(key, "port:scan_out*") or key not in patched_ends:
            if key not in patched_ends and not key.startswith("port:scan_out"):
                say(f"  missing  {key}")
                failures += 1
            continue
        if key in changed or key.startswith(("reg:u_apb_regs", "port:apb")):
            verdict = sig.compare(patched, patched_ends[key], new, new_ends[key])
            checked += 1
            randomly += verdict.endswith("(random)")
            if not verdict.startswith("equal"):
                say(f"  {verdict:8} {key}")
                failures += 1
    say(f"  {checked} endpoints of the APB block and the register file compared, {failures} differ;"
        f" {checked - randomly} over every assignment of their cone, {randomly} on {sig.RANDOM_WIDTH} random patterns")
    if failures:
        raise SystemExit("plan: the patch does not give the patched RTL's function")

    # mapping table and distances
    say("")
    say("mapping onto spares")
    say(f"  {'function':18} {'cell':26} {'group':20} {'area':8} nets joined and their distance (um)")
    cell_on = {}
    for part, output, kind, instance, group, area, inputs in mapping:
        for source in list(inputs.values()) + [output]:
            cell_on.setdefault(nets[source], []).append(instance)
    for label, (instance, pin, source) in CUTS.items():
        cell_on.setdefault(nets[source], []).append(instance)

    def reach(instance, net):
        others = {name for name, _ in pin_index.get(net, [])} | set(cell_on.get(net, []))
        others.discard(instance)
        x, y = position(instance)
        return min((abs(x - position(name)[0]) + abs(y - position(name)[1]) for name in others if name in places),
                   default=math.inf)

    for part, output, kind, instance, group, area, inputs in mapping:
        joined = [nets[source] for source in inputs.values()] + [nets[output]]
        reach_text = ", ".join(f"{net} {reach(instance, net):.1f}" for net in dict.fromkeys(joined))
        say(f"  {output:18} {instance:26} {group:20} {area:8} {reach_text}")
    free = {}
    for group, data in groups.items():
        free.setdefault(data["area"], {})
        for kind, cells in data["cells"].items():
            free[data["area"]][kind] = free[data["area"]].get(kind, 0) + len(cells)
    say("")
    say("spare cells left by area")
    for area in sorted(free):
        say(f"  {area:14} " + ", ".join(f"{kind} {count}" for kind, count in sorted(free[area].items())))

    revision_nets = {routed.instances[instance][1][pin][0] for instance, pin, _ in REVISION}
    upper = upper_wired(args.def_file, set(nets.values()) | revision_nets, args.low_top)
    write_edits(os.path.join(args.out, "edits.tcl"), mapping, nets, routed, upper)
    touched = set()
    for part, output, kind, instance, group, area, inputs in mapping:
        for pin in list(inputs) + [OUTPUT_PIN[kind]]:
            touched.update(routed.instances[instance][1].get(pin, []))
        touched.update(nets[source] for source in list(inputs.values()) + [output])
    for label, (instance, pin, source) in CUTS.items():
        touched.update(routed.instances[instance][1][pin] + [nets[source]])
    touched.update(revision_nets)
    with open(os.path.join(args.out, "touched.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(touched)))
    with open(os.path.join(args.out, "used.txt"), "w") as handle:
        handle.write("".join(instance + "\n" for _, _, _, instance, _, _, _ in mapping))
    say("")
    say(f"edits written to {os.path.join(args.out, 'edits.tcl')}")


def apply(routed, mapping, nets):
    """A copy of the routed netlist with the patch's connections."""
    import copy
    patched = copy.copy(routed)
    patched.instances = {name: (cell, {pin: list(n) for pin, n in pins.items()})
                         for name, (cell, pins) in routed.instances.items()}
    for part, output, kind, instance, group, area, inputs in mapping:
        cell, pins = patched.instances[instance]
        for pin, source in inputs.items():
            pins[pin] = [nets[source]]
        pins[OUTPUT_PIN[kind]] = [nets[output]]
    for label, (instance, pin, source) in CUTS.items():
        patched.instances[instance][1][pin] = [nets[source]]
    swapped = {}
    for instance, pin, level in REVISION:
        swapped[instance] = routed.instances[instance][1][pin][0]
    (first, first_pin, _), (second, second_pin, _) = REVISION
    patched.instances[first][1][first_pin] = [swapped[second]]
    patched.instances[second][1][second_pin] = [swapped[first]]
    rebuild(patched)
    return patched


def rebuild(netlist):
    """Recompute the drivers of a netlist after its connections changed."""
    functions = rebuild.functions
    netlist.variable = {port: ("port:" + port, False) for port in netlist.inputs}
    netlist.constant = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}
    netlist.gate = {}
    for name, (cell, pins) in netlist.instances.items():
        base = sig.base_name(cell)
        if cell.startswith(sig.MACROS):
            for pin, nets in pins.items():
                if sig.MACRO_OUTPUTS.get((cell, pin)):
                    for index, net in enumerate(nets):
                        netlist.variable[net] = (f"macro:{name}/{pin}[{index}]", False)
            continue
        if sig.FLOP.match(base):
            for pin, inverted in (("QN", True), ("Q", False)):
                if pins.get(pin):
                    netlist.variable[pins[pin][0]] = ("reg:" + name, inverted)
            continue
        if base.startswith(("TIEHI", "TIELO")):
            for nets in pins.values():
                netlist.constant[nets[0]] = 1 if base.startswith("TIEHI") else 0
            continue
        if base not in functions:
            continue
        inputs = {pin: nets[0] for pin, nets in pins.items() if pin not in functions[base] and nets}
        for pin, function in functions[base].items():
            if pins.get(pin):
                netlist.gate[pins[pin][0]] = (name, sig.to_python(function), inputs)
    netlist.support_memo = {}


def rename_variable(netlist, old, new):
    for net, (variable, inverted) in list(netlist.variable.items()):
        if variable == "reg:" + old:
            netlist.variable[net] = ("reg:" + new, inverted)
    netlist.support_memo = {}


def tcl_name(name):
    return "{" + name + "}"


def upper_wired(def_file, names, low_top):
    """Nets among names whose release wiring reaches above the patch's layers."""
    import def_compare
    wiring = def_compare.nets(def_compare.sections(def_file)["NETS"])
    top = int(low_top.lstrip("M"))
    return sorted(name for name in names if name in wiring
                  and any(int(level) > top for level in re.findall(r"\bM(\d)\b", wiring[name][1])))


def write_edits(path, mapping, nets, routed, upper):
    with open(path, "w") as handle:
        handle.write("# generated by flow/eco/plan.py: the connections of revision 0x02\n")
        handle.write("set block [ord::get_db_block]\n")
        handle.write("proc eco_net {block name} {\n  set net [$block findNet $name]\n"
                     "  if {$net eq \"NULL\"} { set net [odb::dbNet_create $block $name] }\n  return $net\n}\n")
        handle.write("proc eco_pin {block instance pin net} {\n  set inst [$block findInst $instance]\n"
                     "  if {$inst eq \"NULL\"} { error \"eco: no instance $instance\" }\n"
                     "  set kept [$inst isDoNotTouch]\n  $inst setDoNotTouch 0\n"
                     "  set iterm [$inst findITerm $pin]\n  set old [$iterm getNet]\n"
                     "  if {$old ne \"NULL\"} {\n    lappend ::eco_touched [$old getName]\n    lappend ::eco_lost [$old getName]\n"
                     "    set net_kept [$old isDoNotTouch]\n    $old setDoNotTouch 0\n"
                     "    $iterm disconnect\n    $old setDoNotTouch $net_kept\n  }\n"
                     "  set target [eco_net $block $net]\n  set net_kept [$target isDoNotTouch]\n"
                     "  $target setDoNotTouch 0\n  $iterm connect $target\n  $target setDoNotTouch $net_kept\n"
                     "  lappend ::eco_touched $net\n"
                     "  $inst setDoNotTouch $kept\n}\n")
        handle.write("set ::eco_touched {}\nset ::eco_lost {}\n")
        for part, output, kind, instance, group, area, inputs in mapping:
            handle.write(f"\n# {output}\n")
            for pin, source in inputs.items():
                handle.write(f"eco_pin $block {tcl_name(instance)} {pin} {tcl_name(nets[source])}\n")
            handle.write(f"eco_pin $block {tcl_name(instance)} {OUTPUT_PIN[kind]} {tcl_name(nets[output])}\n")
        handle.write("\n# endpoints onto the patch\n")
        for label, (instance, pin, source) in CUTS.items():
            handle.write(f"eco_pin $block {tcl_name(instance)} {pin} {tcl_name(nets[source])}\n")
        handle.write("\n# revision 0x02: bits 0 and 1 trade ties\n")
        (first, first_pin, _), (second, second_pin, _) = REVISION
        first_net = routed.instances[first][1][first_pin][0]
        second_net = routed.instances[second][1][second_pin][0]
        handle.write(f"eco_pin $block {tcl_name(first)} {first_pin} {tcl_name(second_net)}\n")
        handle.write(f"eco_pin $block {tcl_name(second)} {second_pin} {tcl_name(first_net)}\n")
        handle.write("set ::eco_touched [lsort -unique $::eco_touched]\n")
        handle.write("set ::eco_lost [lsort -unique $::eco_lost]\n")
        handle.write("\n# nets whose wiring reaches above the patch's layers before the change\n")
        handle.write("set ::eco_upper_wired {" + " ".join(tcl_name(name) for name in upper) + "}\n")


if __name__ == "__main__":
    rebuild.functions = None
    _read = sig.read_functions

    def cached():
        if rebuild.functions is None:
            rebuild.functions = _read()
        return rebuild.functions

    sig.read_functions = cached
    main()
