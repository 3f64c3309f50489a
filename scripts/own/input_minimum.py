#!/usr/bin/env python3
"""Hold at every tile input pin at FF against the tile's minimum input delay.

The reference clock and the arrivals at the top's drivers and at the first cells
inside the tiles come from the flat session. The arrival at each tile pin itself,
which includes the top's routed wire up to the pin, comes from the session with
the tiles as models, where the pin is a load of the top's net. That arrival is
judged, since the tile's input delays apply at its pins."""
import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$")
DECLARATION = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;")


def tile_inputs(netlist, module):
    """Every bit of the module's in_* ports, from its netlist."""
    bits = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            match = DECLARATION.match(line)
            if not match or not match.group(3).startswith("in_"):
                continue
            name = match.group(3)
            if match.group(1) is None:
                bits.append(name)
            else:
                high, low = int(match.group(1)), int(match.group(2))
                bits.extend(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    if not inside:
        raise ValueError(f"{netlist}: no module {module}")
    return bits


def tcl_commands(path):
    """Commands of a Tcl file with their first line number, continued lines and blocks joined."""
    command, first, depth = "", 0, 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not command:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            first = number
        command += line.strip() + " "
        depth += sum(line.count(char) for char in "[{") - sum(line.count(char) for char in "]}")
        if depth == 0 and not line.endswith("\\"):
            yield first, command.replace("\\ ", " ").strip()
            command = ""
    if command:
        raise ValueError(f"{path}:{first}: unbalanced command")


def tcl_words(line):
    words, word, depth = [], "", 0
    for char in line:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def glob_match(pattern, name):
    # SDC object patterns know * and ? only; brackets in port names are literal
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


def object_patterns(word, variables):
    if word.startswith("$"):
        word = variables.get(word[1:], "")
    if re.fullmatch(r"\[all_inputs( -no_clocks)?\]", word):
        return ["*"]
    match = re.fullmatch(r"\[get_ports (.+)\]", word)
    if not match:
        return None
    patterns = match.group(1)
    if patterns.startswith("{") and patterns.endswith("}"):
        patterns = patterns[1:-1]
    return patterns.split() or None


def minimum_delays(sdc, ports):
    """The minimum input delay of each port, with the SDC's own order of overrides."""
    variables = {}
    minimum = {}
    for number, line in tcl_commands(sdc):
        where = f"{sdc}:{number}"
        words = tcl_words(line)
        if words[0] == "set" and len(words) == 3:
            variables[words[1]] = words[2]
            continue
        if words[0] != "set_input_delay":
            # an input delay set inside a loop or a proc cannot be followed here
            if "set_input_delay" in line:
                raise ValueError(f"{where}: unparsed command: {line}")
            continue
        if "-max" in words and "-min" not in words:
            continue
        if "{*}$outside" not in words:
            raise ValueError(f"{where}: input delay not counted from the mean clock arrival: {line}")
        rest = [word for word in words[1:] if word not in ("{*}$outside", "-min", "-max", "-add_delay")]
        if len(rest) != 2:
            raise ValueError(f"{where}: unparsed line: {line}")
        value, target = rest
        if value.startswith("$"):
            name = value[1:]
            if name not in variables:
                raise ValueError(f"{where}: {name} is not set")
            value = variables[name]
        if not NUMBER.match(value):
            raise ValueError(f"{where}: unparsed delay {value}")
        patterns = object_patterns(target, variables)
        if patterns is None:
            raise ValueError(f"{where}: unparsed ports {target}")
        for port in ports:
            if any(glob_match(pattern, port) for pattern in patterns):
                if "-add_delay" in words and port in minimum:
                    minimum[port] = min(minimum[port], float(value))
                else:
                    minimum[port] = float(value)
    return minimum, variables.get("broadcast_min_ps")


def read_report(path):
    references, inputs, done = {}, {}, False
    for line in Path(path).read_text().splitlines():
        if line.startswith("boundary: done"):
            done = True
        if line.startswith("REFERENCE "):
            fields = line.split()
            if len(fields) != 4 or not NUMBER.match(fields[2]):
                raise ValueError(f"{path}: unparsed line: {line}")
            references[fields[1]] = (float(fields[2]), fields[3])
        elif line.startswith("INPUT "):
            fields = line.split()
            if len(fields) != 7:
                raise ValueError(f"{path}: unparsed line: {line}")
            values = []
            for text in fields[3:]:
                if text == "none":
                    values.append(None)
                elif NUMBER.match(text):
                    values.append(float(text))
                else:
                    raise ValueError(f"{path}: unparsed line: {line}")
            inputs[(fields[1], fields[2])] = values
    if not done:
        raise ValueError(f"{path}: the session did not finish")
    return references, inputs


def read_pins(path):
    pins, done = {}, False
    for line in Path(path).read_text().splitlines():
        if line.startswith("boundary: done"):
            done = True
        if line.startswith("PIN "):
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{path}: unparsed line: {line}")
            values = []
            for text in fields[3:]:
                if text == "none":
                    values.append(None)
                elif NUMBER.match(text):
                    values.append(float(text))
                else:
                    raise ValueError(f"{path}: unparsed line: {line}")
            pins[(fields[1], fields[2])] = values
    if not done:
        raise ValueError(f"{path}: the session did not finish")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the flat boundary session at FF")
    parser.add_argument("--pins", required=True, help="the boundary session at FF with the tiles as models")
    parser.add_argument("--sdc", required=True, help="the tile's functional constraints")
    parser.add_argument("--netlist", required=True, help="the tile's netlist, for its ports")
    parser.add_argument("--tiles", type=int, default=8)
    options = parser.parse_args()

    try:
        ports = tile_inputs(options.netlist, "nzt_tile")
        minimum, broadcast = minimum_delays(options.sdc, ports)
        references, inputs = read_report(options.report)
        pins = read_pins(options.pins)
    except (OSError, ValueError) as error:
        print(f"input minimum: FAIL ({error})")
        return 1

    failed = []
    unset = [port for port in ports if port not in minimum]
    if not ports:
        failed.append("the tile has no in_* port")
    if unset:
        failed.append(f"{len(unset)} in_* ports without a minimum input delay, first {unset[0]}")
    if len(references) != options.tiles:
        failed.append(f"{len(references)} tiles with a reference clock, expected {options.tiles}")
    expected = options.tiles * len(ports)
    if len(inputs) != expected:
        failed.append(f"{len(inputs)} tile inputs timed, expected {expected} ({options.tiles} x {len(ports)})")
    if len(pins) != expected:
        failed.append(f"{len(pins)} tile pins timed as loads of the top, expected {expected} ({options.tiles} x {len(ports)})")

    print("hold at the tile inputs, FF: earliest data at each in_* pin less the early clock at the "
          "tile's reference pin, against its minimum input delay (ps); the pin is judged, the top's "
          "driver and the first cell inside the tile are listed")
    pin = next(iter(references.values()))[1] if references else "none"
    setting = "not set" if broadcast is None else f"{broadcast} ps"
    print(f"reference pin {pin}, broadcast_min_ps {setting}\n")
    print(f"{'tile':8s} {'pins':>5s} {'clock':>8s} {'earliest':>9s} {'minimum':>8s}  {'at pin':24s} "
          f"{'driver':>7s} {'first cell':>10s} {'under':>6s} {'none':>5s}")
    worst = None
    for tile in sorted(references):
        clock = references[tile][0]
        rows = [port for (name, port) in inputs if name == tile]
        earliest = first = driver = None
        under = missing = 0
        for port in ports:
            values = inputs.get((tile, port))
            at_pin = pins.get((tile, port))
            if values is None or None in values or at_pin is None or None in at_pin or port not in minimum:
                missing += 1
                continue
            offset = min(at_pin) - clock
            edge = "rise" if at_pin[0] <= at_pin[1] else "fall"
            margin = offset - minimum[port]
            if margin < 0:
                under += 1
            if earliest is None or margin < earliest[0]:
                earliest = (margin, offset, minimum[port], f"{port} {edge}")
            if driver is None or min(values[:2]) - clock < driver:
                driver = min(values[:2]) - clock
            if first is None or min(values[2:]) - clock < first:
                first = min(values[2:]) - clock
        if earliest is None:
            print(f"{tile:8s} {len(rows):5d} {clock:8.1f} {'-':>9s} {'-':>8s}  {'-':24s} {'-':>7s} {'-':>10s} {under:6d} {missing:5d}")
        else:
            print(f"{tile:8s} {len(rows):5d} {clock:8.1f} {earliest[1]:9.1f} {earliest[2]:8.1f}  {earliest[3]:24s} "
                  f"{driver:7.1f} {first:10.1f} {under:6d} {missing:5d}")
            if worst is None or earliest[0] < worst[0]:
                worst = earliest + (tile,)
        if under:
            failed.append(f"{tile}: {under} of {len(ports)} pins under their minimum")
        if missing:
            failed.append(f"{tile}: {missing} of {len(ports)} pins without an arrival")

    print()
    summary = f"{len(inputs)} of {expected} pins"
    if worst is not None:
        summary += (f", earliest {worst[1]:.1f} ps at {worst[4]}/{worst[3]} against {worst[2]:g} ps, "
                    f"margin {worst[0]:.1f} ps")
    if failed:
        for reason in failed:
            print(f"FAIL  {reason}")
        print(f"input minimum: FAIL, {summary}")
        return 1
    print(f"input minimum: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
