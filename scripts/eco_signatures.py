#!/usr/bin/env python3
"""Functions of the nets of a flat gate-level netlist, by simulation.

Register states, input ports and macro outputs are the variables, named
alike in every netlist, so a net of one netlist and a net of another are
compared by the function that each computes of the variables of its cone.
A cone of at most EXACT variables is simulated over every assignment, which
decides equality; a larger one is compared on biased random patterns, and
is reported as such. Scan flops are taken in function mode (scan_en = 0).
The command compares the registers, output ports and macro inputs of two
netlists.
"""

import argparse
import glob
import gzip
import hashlib
import os
import re

EXACT = 24
RANDOM_WIDTH = 4096
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
FLOP = re.compile(r"^(DFFHQN|SDFH|DFFASRHQN|DFFLQN|SDFL)")
MACROS = ("fakeram", "nzt_tile")
MACRO_OUTPUTS = {}


def base_name(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def read_lef_directions(paths):
    """Which pins of the macros are outputs, from their LEF."""
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                name = re.sub(r"\[\d+\]$", "", pin.group(1))
                if direction:
                    MACRO_OUTPUTS[(macro.group(1), name)] = direction.group(1) == "OUTPUT"


def read_functions():
    """Output functions of the kit's combinational cells."""
    functions = {}
    for path in sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_*_SS_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            heads = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
            for index, head in enumerate(heads):
                stop = heads[index + 1].start() if index + 1 < len(heads) else len(body)
                found = re.search(r"(?<![\w])function\s*:\s*\"([^\"]+)\"", body[head.end():stop])
                if found:
                    pins[head.group(1)] = found.group(1)
            if pins:
                functions.setdefault(base_name(match.group(1)), pins)
    return functions


def to_python(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return compile(expression.strip(), function, "eval")


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].split()[0]
    return net


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [normal(part) for part in text[1:-1].split(",")]
    return [normal(text)] if text else []


class Netlist:
    """A flat netlist, its cells and their functions."""

    def __init__(self, path, functions):
        self.instances = {}
        self.inputs = []
        self.outputs = []
        text = open(path).read()
        body = text[text.find(");") + 2:]
        for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for cell, name, pins in pattern.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {pin: split_nets(net) for pin, net in
                           re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", pins)}
            self.instances[normal(name)] = (cell, connections)
        self.assigns = [(normal(left), normal(right)) for left, right in
                        re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M)]

        # what drives each net: a variable, a constant or a gate
        self.variable = {}
        self.constant = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}
        self.gate = {}
        self.loads = {}
        for port in self.inputs:
            self.variable[port] = ("port:" + port, False)
        for name, (cell, pins) in self.instances.items():
            base = base_name(cell)
            if cell.startswith(MACROS):
                for pin, nets in pins.items():
                    if MACRO_OUTPUTS.get((cell, pin)):
                        for index, net in enumerate(nets):
                            self.variable[net] = (f"macro:{name}/{pin}[{index}]", False)
                continue
            if FLOP.match(base):
                for pin, inverted in (("QN", True), ("Q", False)):
                    if pins.get(pin):
                        self.variable[pins[pin][0]] = ("reg:" + name, inverted)
                continue
            if base.startswith(("TIEHI", "TIELO")):
                for nets in pins.values():
                    self.constant[nets[0]] = 1 if base.startswith("TIEHI") else 0
                continue
            if base not in functions:
                continue
            inputs = {pin: nets[0] for pin, nets in pins.items() if pin not in functions[base] and nets}
            for pin, function in functions[base].items():
                if pins.get(pin):
                    self.gate[pins[pin][0]] = (name, to_python(function), inputs)
            for pin, net in inputs.items():
                self.loads.setdefault(net, []).append((name, pin))
        for left, right in self.assigns:
            self.gate.setdefault(left, ("assign", compile("A", "assign", "eval"), {"A": right}))
        self.support_memo = {}

    def support(self, net, limit=10 ** 9):
        """Variables of the cone of a net, or None beyond limit."""
        if net in self.support_memo:
            found = self.support_memo[net]
            return found if found is None or len(found) <= limit else None
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.support_memo:
                stack.pop()
                continue
            if current in self.variable:
                self.support_memo[current] = frozenset([self.variable[current][0]])
            elif current in self.constant:
                self.support_memo[current] = frozenset()
            elif current in self.gate:
                sources = list(self.gate[current][2].values())
                waiting = [source for source in sources if source not in self.support_memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                parts = [self.support_memo[source] for source in sources]
                if any(part is None for part in parts):
                    self.support_memo[current] = None
                else:
                    union = frozenset().union(*parts)
                    self.support_memo[current] = union if len(union) <= 4 * EXACT else None
            else:
                self.support_memo[current] = frozenset(["open:" + current])
            stack.pop()
        found = self.support_memo[net]
        return found if found is None or len(found) <= limit else None

    def evaluate(self, nets, patterns, mask, memo=None):
        """Values of nets, given a pattern for every variable of their cones."""
        memo = {} if memo is None else memo
        results = []
        for net in nets:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                if current in self.variable:
                    variable, inverted = self.variable[current]
                    memo[current] = patterns[variable] ^ (mask if inverted else 0)
                    stack.pop()
                elif current in self.constant:
                    memo[current] = mask if self.constant[current] else 0
                    stack.pop()
                elif current in self.gate:
                    _, code, inputs = self.gate[current]
                    waiting = [source for source in inputs.values() if source not in memo]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    memo[current] = eval(code, {}, {pin: memo[source] for pin, source in inputs.items()}) & mask
                    stack.pop()
                else:
                    memo[current] = patterns.get("open:" + current, 0)
                    stack.pop()
            results.append(memo[net])
        return results


def exhaustive(variables):
    """A pattern for each variable over every assignment, in a fixed order."""
    ordered = sorted(variables)
    count = len(ordered)
    width = 1 << count
    patterns = {}
    for index, variable in enumerate(ordered):
        if index < 3:
            unit = {0: b"\xaa", 1: b"\xcc", 2: b"\xf0"}[index]
            raw = unit * max(1, width // 8)
        else:
            block = 1 << (index - 3)
            raw = (b"\x00" * block + b"\xff" * block) * max(1, width // (16 * block))
        patterns[variable] = int.from_bytes(raw, "little") & ((1 << width) - 1)
    return patterns, (1 << width) - 1


def biased(variables):
    """Random patterns, each block of 64 with its own bias for each variable."""
    patterns = {}
    for variable in variables:
        value = 0
        for block in range(RANDOM_WIDTH // 64):
            seed = hashlib.sha256(f"{variable}#{block}".encode()).digest()
            bias = seed[0] % 3
            words = [int.from_bytes(hashlib.sha256(seed + bytes([n])).digest()[:8], "little") for n in range(2)]
            chunk = words[0] if bias == 0 else (words[0] & words[1] if bias == 1 else words[0] | words[1])
            value |= chunk << (64 * block)
        patterns[variable] = value
    return patterns, (1 << RANDOM_WIDTH) - 1


def compare(old, old_net, new, new_net):
    """'equal', 'changed', or 'equal (random)' where the cone is large."""
    old_support = old.support(old_net)
    new_support = new.support(new_net)
    if old_support is not None and new_support is not None and len(old_support | new_support) <= EXACT:
        patterns, mask = exhaustive(old_support | new_support)
        how = ""
    else:
        variables = (old_support or set()) | (new_support or set())
        if old_support is None or new_support is None:
            variables = variables | cone_variables(old, old_net) | cone_variables(new, new_net)
        patterns, mask = biased(variables)
        how = " (random)"
    same = old.evaluate([old_net], patterns, mask)[0] == new.evaluate([new_net], patterns, mask)[0]
    return ("equal" if same else "changed") + how


def cone_variables(netlist, net):
    variables = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.variable:
            variables.add(netlist.variable[current][0])
        elif current in netlist.gate:
            stack.extend(netlist.gate[current][2].values())
        elif current not in netlist.constant:
            variables.add("open:" + current)
    return variables


def endpoints(netlist):
    """The net that each register's D, output port and macro input reads."""
    result = {}
    for name, (cell, pins) in netlist.instances.items():
        if FLOP.match(base_name(cell)) and pins.get("D"):
            result["reg:" + name] = pins["D"][0]
        if cell.startswith(MACROS):
            for pin, nets in pins.items():
                if (cell, pin) in MACRO_OUTPUTS and not MACRO_OUTPUTS[(cell, pin)]:
                    for index, net in enumerate(nets):
                        result[f"macro:{name}/{pin}[{index}]"] = net
    for port in netlist.outputs:
        result["port:" + port] = port
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--skip", nargs="*", default=["reg:spare_*", "port:scan_out*"],
                        help="endpoints left out, as shell patterns")
    args = parser.parse_args()
    import fnmatch
    read_lef_directions(args.lef)
    functions = read_functions()
    old = Netlist(args.old, functions)
    new = Netlist(args.new, functions)
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    counts = {}
    for key in sorted(set(old_ends) | set(new_ends)):
        if any(fnmatch.fnmatchcase(key, pattern) for pattern in args.skip):
            continue
        if key not in old_ends:
            verdict = "added"
        elif key not in new_ends:
            verdict = "removed"
        else:
            verdict = compare(old, old_ends[key], new, new_ends[key])
        counts[verdict] = counts.get(verdict, 0) + 1
        if not verdict.startswith("equal"):
            support = new.support(new_ends[key]) if key in new_ends else old.support(old_ends[key])
            print(f"{verdict:8} {key}  ({len(support) if support is not None else 'over ' + str(4 * EXACT)} variables)")
    print("summary", ", ".join(f"{verdict} {count}" for verdict, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
