#!/usr/bin/env python3
"""Hold a placed block and its flow settings to the floorplan and scan targets."""
import argparse
import gzip
import re
import sys
from collections import defaultdict

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def read_lef(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            name = None
            pin = None
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "CORE", "size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1].rstrip(";")
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": {}, "rows": []}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) ", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
            elif section:
                statement += " " + stripped
                if stripped.endswith(";"):
                    parse_statement(design, section, statement.strip())
                    statement = ""
    return design


def parse_statement(design, section, statement):
    if not statement.startswith("- "):
        return
    name = statement.split()[1].replace("\\", "")
    if section == "COMPONENTS":
        master = statement.split()[2]
        found = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        place = (int(found.group(2)), int(found.group(3)), found.group(4)) if found else None
        design["components"][name] = {"master": master, "place": place}
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        design["pins"][name] = {
            "net": net.group(1).replace("\\", "") if net else None,
            "layers": re.findall(r"\+ LAYER (\w+)", statement),
            "box": tuple(int(layer.group(i)) for i in range(2, 6)) if layer else None,
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    elif section == "NETS":
        members = re.findall(r"\( (\S+) (\S+) \)", statement)
        design["nets"][name] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in members]
    elif section == "SPECIALNETS":
        design["special"][name] = {
            "members": re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]),
            "layers": set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", statement)),
        }


def read_config(path):
    settings = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
            if found:
                settings[found.group(1)] = found.group(2).strip()
    return settings


def layer_number(layer):
    found = re.match(r"M(\d+)$", layer)
    return int(found.group(1)) if found else 0


class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:22s} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def trace_chains(design, masters, args):
    owner = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            owner[(inst, pin)] = net
    port_nets = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                port_nets[pin] = net
    # spare flops stay outside the chains, and check_spares.py checks them
    scan = {name for name, comp in design["components"].items()
            if comp["master"] in args.scan_cells and not name.startswith(args.spare_prefix)}

    def loads(net, pin_name):
        return [inst for inst, pin in design["nets"].get(net, []) if pin == pin_name and inst in scan]

    def buffered(net):
        found = []
        for inst, pin in design["nets"].get(net, []):
            master = masters.get(design["components"].get(inst, {}).get("master"), {})
            if inst == "PIN" or not design["components"][inst]["master"].startswith("BUF"):
                continue
            if master.get("pins", {}).get(pin) == "INPUT":
                outputs = [name for name, direction in master["pins"].items() if direction == "OUTPUT"]
                found.append(owner.get((inst, outputs[0])))
        return found

    def through_buffer(net, target=None):
        # buffers between a port and its chain end, a few deep at most
        front = [net]
        for _ in range(4):
            front = [after for before in front for after in buffered(before)]
            if target is not None and target in front:
                return target
            if target is None and len(front) == 1 and loads(front[0], args.scan_in_pin):
                return front[0]
        return None

    chains = []
    seen = set()
    for index in range(args.chains):
        start = port_nets.get(f"{args.scan_in}[{index}]")
        end_net = port_nets.get(f"{args.scan_out}[{index}]")
        chain = []
        net = start
        while net is not None and net != end_net:
            if through_buffer(net, end_net) is not None:
                net = end_net
                break
            if not loads(net, args.scan_in_pin) and through_buffer(net) is not None:
                net = through_buffer(net)
                continue
            following = loads(net, args.scan_in_pin)
            if len(following) != 1:
                chain = None
                break
            flop = following[0]
            if flop in seen:
                chain = None
                break
            seen.add(flop)
            chain.append(flop)
            net = owner.get((flop, args.scan_out_pin))
        chains.append(chain if net == end_net and net is not None else None)
    return chains, scan - seen


def clock_root(design, masters, inst, owner_of_output):
    net = owner_of_output.get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        ports = [pin for member, pin in design["nets"].get(net, []) if member == "PIN"]
        if ports:
            return ports[0]
        driver = None
        for member, pin in design["nets"].get(net, []):
            if member == "PIN":
                continue
            master = masters.get(design["components"][member]["master"], {})
            if master.get("pins", {}).get(pin) == "OUTPUT":
                driver = member
        if driver is None:
            return None
        next_net = None
        for pin in ("CLK", "A"):
            if (driver, pin) in owner_of_output:
                next_net = owner_of_output[(driver, pin)]
                break
        net = next_net
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--side", required=True, choices=["north", "south", "east", "west"])
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--band", type=float, required=True, help="allowed distance from the utilization")
    parser.add_argument("--aspect", type=float, default=0.1, help="allowed distance of width/height from 1")
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--scan-cells", nargs="+", default=["SDFHx1_ASAP7_75t_L"])
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-in-pin", default="SI")
    parser.add_argument("--scan-out-pin", default="QN")
    parser.add_argument("--dont-use", nargs="*", default=[])
    parser.add_argument("--timing", required=True, help="placed timing report with check_setup")
    parser.add_argument("--flow-log", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_config(args.config)
    checks = Checks()
    dbu = design.get("dbu", 1000)

    # outline and utilization
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    aspect = width / height
    checks.item("outline", abs(aspect - 1) <= args.aspect,
                f"{width:.2f} x {height:.2f} um, aspect {aspect:.3f} (1 +- {args.aspect})")

    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    row_height = masters.get("TAPCELL_ASAP7_75t_L", {}).get("size", (0, 0.27))[1] * dbu
    core_x1 = max(row[0] + row[2] * row[3] for row in design["rows"])
    core_y1 = max(row[1] for row in design["rows"]) + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / dbu / dbu
    unknown = sorted({comp["master"] for comp in design["components"].values()} - set(masters))
    checks.item("masters", not unknown, f"{len(unknown)} masters without LEF {unknown[:3]}")
    cell_area = sum(masters[comp["master"]]["size"][0] * masters[comp["master"]]["size"][1]
                    for comp in design["components"].values()
                    if comp["master"] in masters and not comp["master"].startswith(PHYSICAL))
    utilization = cell_area / core_area
    checks.item("utilization", abs(utilization - args.utilization) <= args.band,
                f"{100 * utilization:.1f}% of {core_area:.0f} um2 "
                f"({100 * args.utilization:.0f} +- {100 * args.band:.0f} points)")

    # keep-outs: every cell inside the core, none unplaced, no block inside the tile
    outside = [name for name, comp in design["components"].items()
               if comp["place"] is None or not (core_x0 <= comp["place"][0] < core_x1
                                                 and core_y0 <= comp["place"][1] < core_y1)]
    checks.item("keep_out", not outside, f"{len(outside)} cells unplaced or outside the core {outside[:3]}")
    blocks = [name for name, comp in design["components"].items()
              if masters.get(comp["master"], {}).get("class", "CORE") not in ("CORE",)]
    banned = [name for name, comp in design["components"].items()
              if any(re.fullmatch(pattern.replace("*", ".*"), comp["master"]) for pattern in args.dont_use)
              and not comp["master"].startswith(("TAPCELL",)) and comp["master"] not in args.scan_cells
              and not comp["master"].startswith("ICGx1")]
    checks.item("macros", not blocks, f"{len(blocks)} block or pad instances {blocks[:3]}")
    checks.item("cells", not banned, f"{len(banned)} instances of cells left out of the flow {banned[:3]}")

    # pins on their side, on layers up to the top one
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    off_side = []
    for name, pin in signal.items():
        if pin["place"] is None:
            off_side.append(name)
            continue
        x, y = pin["place"]
        reach = max(abs(value) for value in pin["box"]) if pin["box"] else 0
        at = {"north": y + reach >= y1, "south": y - reach <= y0, "east": x + reach >= x1, "west": x - reach <= x0}
        if not at[args.side]:
            off_side.append(name)
    checks.item("pin_side", signal and not off_side,
                f"{len(signal) - len(off_side)} of {len(signal)} signal pins on the {args.side} edge {off_side[:3]}")
    top = layer_number(args.top_layer)
    high_pins = [name for name, pin in design["pins"].items()
                 if any(layer_number(layer) > top for layer in pin["layers"])]
    checks.item("pin_layers", not high_pins, f"{len(high_pins)} pins above {args.top_layer} {high_pins[:3]}")
    special_layers = set().union(*(net["layers"] for net in design["special"].values())) if design["special"] else set()
    max_layer = settings.get("MAX_ROUTING_LAYER", "")
    checks.item("routing_layers", layer_number(max_layer) == top and max(map(layer_number, special_layers or {"M99"})) <= top,
                f"signal routing up to {max_layer or 'unset'}, grid on {sorted(special_layers)}")

    # supplies
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        net = design["special"].get(supply)
        connected = net is not None and ("*", supply) in net["members"] and ("PIN", supply) in net["members"]
        pin = design["pins"].get(supply)
        checks.item(f"supply_{supply}", connected and pin is not None and pin["use"] == use and pin["layers"]
                    and all(layer == args.top_layer for layer in pin["layers"])
                    and {"M1", args.top_layer} <= (net["layers"] if net else set()),
                    f"cells joined {'by' if connected else 'without'} ( * {supply} ), "
                    f"pin on {sorted(set(pin['layers'])) if pin else 'none'}, "
                    f"grid on {sorted(net['layers']) if net else 'none'}")

    # scan chains
    chains, loose = trace_chains(design, masters, args)
    lengths = [len(chain) if chain is not None else None for chain in chains]
    checks.item("chains", len(chains) == args.chains and None not in lengths and all(lengths),
                f"{args.chains} chains expected, lengths {lengths}")
    checks.item("chain_length", None not in lengths and max(lengths or [0]) <= args.max_length,
                f"longest {max([n for n in lengths if n] or [0])} (at most {args.max_length})")
    checks.item("chain_cover", not loose, f"{len(loose)} scan flops in no chain {sorted(loose)[:3]}")
    owner = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            owner[(inst, pin)] = net
    roots = defaultdict(int)
    for chain in chains:
        for flop in chain or []:
            roots[clock_root(design, masters, flop, owner)] += 1
    checks.item("chain_clock", list(roots) == [args.clock], f"chain flops by clock port {dict(roots)}")
    settings_ok = (settings.get("SCAN_CHAINS") == str(args.chains)
                   and settings.get("SCAN_MAX_LENGTH") == str(args.max_length)
                   and settings.get("SCAN_CLOCK") == args.clock)
    checks.item("scan_settings", settings_ok,
                f"SCAN_CHAINS {settings.get('SCAN_CHAINS')}, SCAN_MAX_LENGTH {settings.get('SCAN_MAX_LENGTH')}, "
                f"SCAN_CLOCK {settings.get('SCAN_CLOCK')}")

    # constraints as the flow read them
    with open(args.timing) as text:
        timing = text.read()
    with open(args.flow_log) as text:
        flow = text.read()
    clean = re.search(r"^check_setup: clean$", timing, re.M) is not None
    checks.item("constrained", clean, "check_setup is clean (no unconstrained endpoint, no unclocked register)"
                if clean else "check_setup reports findings, or its section is missing")
    unmatched = sorted(set(re.findall(r"^.*(?:not found|matches nothing|no objects? match).*$", timing + flow, re.M | re.I)))
    checks.item("sdc_matches", not unmatched, f"{len(unmatched)} constraint lines that match nothing {unmatched[:2]}")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
