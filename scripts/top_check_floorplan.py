#!/usr/bin/env python3
"""Floorplan and scan checks of nzt_top on a placed or routed DEF."""

import argparse
import re
import sys
from collections import defaultdict

TILE = "nzt_tile"
SRAMS = ("fakeram_256x128", "fakeram7_256x256")
PLANE = "fakeram_256x128"
SIDES = [("quad_", "west"), ("fill_", "north"), ("pm_", "east"), ("apb_", "south"),
         ("scan_", "south"), ("clk", "south"), ("rst_n", "south")]
HORIZONTAL = {"M2", "M4", "M6", "M8"}
SIGNAL_LAYERS = {f"M{i}" for i in range(1, 8)}
RESET_SYNC = re.compile(r"^(u_reset_sync\.|.*\.u_apb_reset_sync\.)")
SYNC_FIRST = re.compile(r"_sync\.meta_q")


class Results:
    def __init__(self):
        self.failed = 0

    def check(self, name, good, text):
        print(f"{'PASS' if good else 'FAIL'}  {name:22s} {text}")
        if not good:
            self.failed += 1


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pin_x": []}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "RECT" and macros[name].get("in_signal"):
                macros[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
            elif name and words[0] == "PIN":
                macros[name]["in_signal"] = words[1] not in ("VDD", "VSS")
            elif name and words[0] == "OBS":
                macros[name]["in_signal"] = False
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": defaultdict(list), "routes": []}
    section = None
    text = open(path).read()
    statements = text.split(";")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            section = None
            words = words[2:]
            if not words:
                continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 2:
            section = words[0]
            continue
        if words[0] == "DIEAREA":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] == "UNITS":
            design["unit"] = int(words[-1])
        elif section == "COMPONENTS" and words[0] == "-":
            entry = {"master": words[2], "at": None, "orient": None}
            if "PLACED" in words or "FIXED" in words or "FIRM" in words:
                index = next(i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM"))
                entry["at"] = (int(words[index + 2]), int(words[index + 3]))
                entry["orient"] = words[index + 5]
            design["components"][words[1].replace("\\", "")] = entry
        elif section == "PINS" and words[0] == "-":
            entry = {"layer": None, "at": None}
            if "LAYER" in words:
                entry["layer"] = words[words.index("LAYER") + 1]
            for key in ("PLACED", "FIXED", "FIRM"):
                if key in words:
                    index = words.index(key)
                    entry["at"] = (int(words[index + 2]), int(words[index + 3]))
            design["pins"][words[1].replace("\\", "")] = entry
        elif section == "NETS" and words[0] == "-":
            name = words[1].replace("\\", "")
            for found in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
                design["nets"][name].append((found.group(1).replace("\\", ""), found.group(2)))
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
                design["routes"].append((name, layer))
    return design


def side_of(pin, die):
    x, y = pin["at"]
    x0, y0, x1, y1 = die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def box(design, macros, name):
    entry = design["components"][name]
    width, height = macros[entry["master"]]["size"]
    unit = design["unit"]
    if entry["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    x, y = entry["at"][0] / unit, entry["at"][1] / unit
    return x, y, x + width, y + height


def check_floorplan(design, macros, results, args):
    unit = design["unit"]
    die = [v / unit for v in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    results.check("die", width <= args.max_width and height <= args.max_height,
                  f"{width:.2f} x {height:.2f} um, at most {args.max_width} x {args.max_height}")

    # tile array
    tiles = {}
    for name, entry in design["components"].items():
        found = re.fullmatch(r"u_tile(\d)", name)
        if found and entry["master"] == TILE and entry["at"]:
            tiles[int(found.group(1))] = box(design, macros, name)
    results.check("tiles", sorted(tiles) == list(range(8)), f"{len(tiles)} of 8 tiles placed")
    if len(tiles) != 8:
        return
    order_good = all(tiles[t][0] < tiles[t + 1][0] for t in (0, 1, 2, 4, 5, 6)) and \
        all(tiles[t][1] > tiles[t + 4][1] for t in range(4))
    results.check("tile order", order_good, "tile t in column t mod 4, row t div 4 with row 0 on top")
    gaps = [tiles[t + 1][0] - tiles[t][2] for t in (0, 1, 2, 4, 5, 6)]
    gaps += [tiles[t][1] - tiles[t + 4][3] for t in range(4)]
    results.check("tile channels", all(0 < gap <= args.max_channel for gap in gaps),
                  f"{min(gaps):.2f} to {max(gaps):.2f} um, at most {args.max_channel}")
    orients = {design["components"][f"u_tile{t}"]["orient"] for t in range(8)}
    results.check("tile orientation", orients == {"N"}, f"{sorted(orients)}, pins on the north edge")

    # SRAM row: above the tiles, plane macros over the array's middle, pin edges facing a channel
    srams = [(box(design, macros, name), entry["master"], entry["orient"], name)
             for name, entry in design["components"].items() if entry["master"] in SRAMS]
    results.check("srams", len(srams) == 7, f"{len(srams)} of 7 SRAMs")
    if not srams:
        return
    array_top = max(b[3] for b in tiles.values())
    results.check("sram row", all(b[1] >= array_top for b, *_ in srams),
                  f"every SRAM above the tile array's top at {array_top:.2f} um")
    array_middle = (min(b[0] for b in tiles.values()) + max(b[2] for b in tiles.values())) / 2
    planes = [b for b, master, *_ in srams if master == PLANE]
    plane_middle = (min(b[0] for b in planes) + max(b[2] for b in planes)) / 2
    results.check("plane store middle", abs(plane_middle - array_middle) <= args.max_offset,
                  f"{plane_middle:.2f} um against the array's {array_middle:.2f} um")

    check_sram_pins(srams, macros, die, results, args)
    check_pins(design, array_top, max(b[3] for b, *_ in srams), "strip and SRAM row", results, args)


def check_floorplan_tall(design, macros, results, args):
    unit = design["unit"]
    die = [v / unit for v in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    results.check("die", width <= args.max_width and height <= args.max_height,
                  f"{width:.2f} x {height:.2f} um, at most {args.max_width} x {args.max_height}")

    # two tile rows under the band as placed, two over it mirrored
    tiles = {}
    for name, entry in design["components"].items():
        found = re.fullmatch(r"u_tile(\d)", name)
        if found and entry["master"] == TILE and entry["at"]:
            tiles[int(found.group(1))] = box(design, macros, name)
    results.check("tiles", sorted(tiles) == list(range(8)), f"{len(tiles)} of 8 tiles placed")
    if len(tiles) != 8:
        return
    srams = [(box(design, macros, name), entry["master"], entry["orient"], name)
             for name, entry in design["components"].items() if entry["master"] in SRAMS]
    results.check("srams", len(srams) == 7, f"{len(srams)} of 7 SRAMs")
    if not srams:
        return
    band_bottom = min(b[1] for b, *_ in srams)
    band_top = max(b[3] for b, *_ in srams)
    lower_top = max(tiles[t][3] for t in range(4))
    upper_bottom = min(tiles[t][1] for t in range(4, 8))
    results.check("sram band", lower_top <= band_bottom and band_top <= upper_bottom,
                  f"SRAMs from {band_bottom:.2f} to {band_top:.2f} um, tiles up to {lower_top:.2f} "
                  f"and from {upper_bottom:.2f} um")
    strips = (band_bottom - lower_top, upper_bottom - band_top)
    results.check("strips", min(strips) >= args.min_strip,
                  f"{strips[0]:.2f} um below the band and {strips[1]:.2f} um above, at least {args.min_strip}")

    pairs = [(0, 1), (2, 3), (4, 5), (6, 7)]
    order_good = all(tiles[a][2] < tiles[b][0] and tiles[a][1] == tiles[b][1] for a, b in pairs)
    order_good = order_good and tiles[2][3] < tiles[0][1] and tiles[4][3] < tiles[6][1]
    results.check("tile order", order_good,
                  "pairs west to east, tiles 0 and 1 nearer the band than 2 and 3, 4 and 5 nearer than 6 and 7")
    gaps = [tiles[b][0] - tiles[a][2] for a, b in pairs]
    gaps += [tiles[0][1] - tiles[2][3], tiles[6][1] - tiles[4][3]]
    results.check("tile channels", all(0 < gap <= args.max_channel for gap in gaps),
                  f"{min(gaps):.2f} to {max(gaps):.2f} um, at most {args.max_channel}")
    orients = [design["components"][f"u_tile{t}"]["orient"] for t in range(8)]
    results.check("tile orientation", orients[:4] == ["N"] * 4 and orients[4:] == ["FS"] * 4,
                  f"{orients}, every pin edge facing the band")

    check_sram_pins(srams, macros, die, results, args)
    check_pins(design, lower_top, upper_bottom, "the band with its strips", results, args)


def check_sram_pins(srams, macros, die, results, args):
    srams.sort()
    bad = []
    for index, (b, master, orient, name) in enumerate(srams):
        xs = macros[master]["pin_x"]
        pins_west = sum(xs) / len(xs) < macros[master]["size"][0] / 2
        if orient in ("FN", "S"):
            pins_west = not pins_west
        if orient not in ("N", "FN"):
            bad.append(f"{name} is {orient}")
            continue
        if pins_west:
            neighbour = srams[index - 1][0][2] if index else die[0]
            facing = srams[index - 1][2] == "FN" if index else False
            clear = b[0] - neighbour
        else:
            neighbour = srams[index + 1][0][0] if index + 1 < len(srams) else die[2]
            facing = srams[index + 1][2] == "N" if index + 1 < len(srams) else False
            clear = neighbour - b[2]
        if clear < args.min_pin_channel:
            bad.append(f"{name} has {clear:.2f} um before its pins")
        if index + 1 < len(srams) and not pins_west and not facing:
            bad.append(f"{name} faces no partner")
    results.check("sram orientation", not bad, "; ".join(bad) or "every pin edge faces a channel, pairs MY and R0")


def check_pins(design, strip_bottom, sram_top, span, results, args):
    unit = design["unit"]

    # pins by side and layer
    wrong = []
    for name, pin in design["pins"].items():
        expected = next((side for prefix, side in SIDES if name.startswith(prefix)), None)
        if expected and pin["at"] and side_of(pin, design["die"]) != expected:
            wrong.append(name)
    results.check("pin sides", not wrong, f"{len(wrong)} pins off their edge {wrong[:4]}")
    layers = {pin["layer"] for name, pin in design["pins"].items() if name not in ("VDD", "VSS")}
    results.check("pin layers", layers <= SIGNAL_LAYERS, f"pins on {sorted(layers)}")
    quad = [pin for name, pin in design["pins"].items() if name.startswith("quad_")]
    ys = sorted(pin["at"][1] / unit for pin in quad)
    spans = ys[0] >= strip_bottom - 1 and ys[-1] <= sram_top + 1
    results.check("quad pins", spans and all(pin["layer"] in HORIZONTAL for pin in quad),
                  f"{len(quad)} pins from {ys[0]:.2f} to {ys[-1]:.2f} um, {span} "
                  f"{strip_bottom:.2f} to {sram_top:.2f} um")
    pitch = min((b - a for a, b in zip(ys, ys[1:])), default=0)
    results.check("quad pin pitch", pitch >= args.min_pin_pitch - 1e-6,
                  f"closest {pitch:.3f} um, at least {args.min_pin_pitch}")

    routed = {layer for name, layer in design["routes"]}
    results.check("route layers", routed <= SIGNAL_LAYERS,
                  f"signal wires on {sorted(routed) or 'none yet'}")


def check_chains(design, results, args):
    components = design["components"]
    pins_of = defaultdict(dict)
    on_net = defaultdict(list)
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                on_net[net].append(("PIN", pin))
            else:
                pins_of[inst][pin] = net
                on_net[net].append((inst, pin))

    def driver(net):
        for inst, pin in on_net[net]:
            if inst == "PIN":
                return ("PIN", pin)
            if pin in ("Y", "QN", "GCLK", "Q"):
                return (inst, pin)
        return None

    def clock_root(inst):
        net = pins_of[inst].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            found = driver(net)
            if found is None:
                return None
            if found[0] == "PIN":
                return found[1]
            net = pins_of[found[0]].get("CLK", pins_of[found[0]].get("A"))
        return None

    def port_net(name):
        for net, terms in on_net.items():
            if ("PIN", name) in terms:
                return net
        return None

    def reach(net, depth=0):
        # loads behind buffers and inverter pairs
        found = []
        for inst, pin in on_net[net]:
            if inst == "PIN":
                found.append((inst, pin))
            elif components[inst]["master"].startswith(("BUF", "HB", "INV")) and pin == "A":
                if depth < 32 and "Y" in pins_of[inst]:
                    found += reach(pins_of[inst]["Y"], depth + 1)
            elif pin not in ("Y", "QN", "GCLK", "Q") and not (inst, pin) == driver(net):
                found.append((inst, pin))
        return found

    def scan_loads(terms):
        return [(inst, pin) for inst, pin in terms if pin == "SI" or
                (components.get(inst, {}).get("master") == TILE and pin.startswith("scan_in"))]

    on_chain = {}
    clock_chains = [int(chain) for chain in args.clock_chains.split(",")]
    tile_chains = range(args.first_tile_chain, args.first_tile_chain + 16)
    for chain in sorted(set(clock_chains) | {args.apb_chain} | set(tile_chains)):
        net = port_net(f"scan_in[{chain}]")
        flops = []
        seen = set()
        reached = False
        while net is not None and net not in seen:
            seen.add(net)
            terms = reach(net)
            following = scan_loads(terms)
            if ("PIN", f"scan_out[{chain}]") in terms and not following:
                reached = True
                break
            if len(following) != 1:
                flops.append(None)
                break
            inst, pin = following[0]
            flops.append(inst)
            if components[inst]["master"] == TILE:
                net = pins_of[inst].get(pin.replace("scan_in", "scan_out"))
            else:
                net = pins_of[inst].get("QN")
        reached = reached and None not in flops
        clocks = {clock_root(inst) for inst in flops if inst and components[inst]["master"] != TILE}
        last = flops[-1] if flops and flops[-1] else ""
        for inst in flops:
            on_chain[inst] = chain
        if chain in tile_chains:
            tile = (chain - args.first_tile_chain) // 2
            good = reached and flops == [f"u_tile{tile}"]
            results.check(f"chain {chain}", good, f"through {flops} to scan_out[{chain}]")
            continue
        expected = "apb_pclk" if chain == args.apb_chain else "clk"
        good = reached and len(flops) <= args.max_length and clocks == {expected} and not SYNC_FIRST.search(last)
        results.check(f"chain {chain}", good,
                      f"{len(flops)} flops on {sorted(c or '?' for c in clocks)}, ends on {last or '?'}, "
                      f"{'reaches' if reached else 'misses'} scan_out[{chain}], at most {args.max_length}")

    # spare flops stay outside the chains, and check_spares.py checks them
    scan_flops = [name for name, entry in components.items()
                  if entry["master"].startswith("SDF") and not name.startswith(args.spare_prefix)]
    missing = [name for name in scan_flops if name not in on_chain]
    results.check("scan flops", not missing, f"{len(scan_flops) - len(missing)} of {len(scan_flops)} on a chain")
    syncs = [name for name in components if RESET_SYNC.match(name)]
    chained = [name for name in syncs if name in on_chain or components[name]["master"].startswith("SDF")]
    results.check("reset synchronizers", syncs and not chained,
                  f"{len(syncs)} flops, {len(chained)} of them scan or chained")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-width", type=float, default=345.0)
    parser.add_argument("--max-height", type=float, default=285.0)
    parser.add_argument("--max-channel", type=float, default=12.0)
    parser.add_argument("--min-pin-channel", type=float, default=8.0)
    parser.add_argument("--max-offset", type=float, default=15.0)
    parser.add_argument("--min-pin-pitch", type=float, default=0.096)
    parser.add_argument("--clock-chains", default="0,1,2,20")
    parser.add_argument("--first-tile-chain", type=int, default=4)
    parser.add_argument("--apb-chain", type=int, default=3)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--max-length", type=int, default=1500)
    parser.add_argument("--outline", choices=("wide", "tall"), default="wide")
    parser.add_argument("--min-strip", type=float, default=25.0)
    args = parser.parse_args()

    design = read_def(args.def_file)
    macros = read_lef(args.lef)
    results = Results()
    if args.outline == "tall":
        check_floorplan_tall(design, macros, results, args)
    else:
        check_floorplan(design, macros, results, args)
    check_chains(design, results, args)
    print(f"{'FAIL' if results.failed else 'PASS'}  nzt_top floorplan, {results.failed} checks failed")
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
