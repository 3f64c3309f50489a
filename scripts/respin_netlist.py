#!/usr/bin/env python3
"""Prepare release 1.2.1's changed netlist for comparison with a later
synthesis of the same function: spare cells whose outputs reach nothing are
taken out, to a fixed point, and the spare flip-flops that carry a register
of the change are renamed to that register's instance in the other netlist.
Every cell taken out or renamed is listed with its reason."""

import argparse
import gzip
import re
import sys

NAME = r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*"
INSTANCE = re.compile(rf"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+({NAME})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(")
NET = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def output_pins(libraries):
    outputs = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = pin = None
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    cell, pin = found.group(1), None
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def connections(body):
    pins = {}
    for found in PIN.finditer(body):
        depth, start = 1, found.end()
        position = start
        while depth:
            depth += {"(": 1, ")": -1}.get(body[position], 0)
            position += 1
        pins[found.group(1)] = body[start:position - 1]
    return pins


def nets_of(expression):
    return {re.sub(r"\s+", "", name) for name in NET.findall(expression)}


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def instance_names(path):
    names = set()
    for statement in open(path).read().split(";"):
        found = INSTANCE.match(statement)
        if found and found.group(1) not in KEYWORDS:
            names.add(plain(found.group(2)))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--list", required=True, help="cells taken out or renamed, with their reasons")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--spares", default="spare_", help="start of the spare cells' names")
    parser.add_argument("--rename", action="append", default=[],
                        help="SPARE=REGISTER, the register's name in --match without synthesis's suffix")
    parser.add_argument("--match", help="netlist whose register names the renames take")
    args = parser.parse_args()

    outputs = output_pins(args.lib)
    text = open(args.netlist).read()
    statements = text.split(";")
    ports = set()
    cells = {}
    for index, statement in enumerate(statements):
        declared = re.match(r"\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?(.+)$", statement, re.S)
        if declared:
            ports.update(name.strip() for name in declared.group(3).split(","))
            continue
        found = INSTANCE.match(statement)
        if found and found.group(1) not in KEYWORDS:
            cells[plain(found.group(2))] = (index, found.group(1), connections(found.group(3)))

    # who reads or drives each net, by cell; assigns count as readers
    users = {}
    for name, (_, _, pins) in cells.items():
        for expression in pins.values():
            for net in nets_of(expression):
                users.setdefault(net, set()).add(name)
    for statement in statements:
        if re.match(r"\s*assign\b", statement):
            for net in nets_of(statement.split("=", 1)[1]):
                users.setdefault(net, set()).add("assign")

    # spares whose outputs reach no other cell and no port, until none is left
    dropped = {}
    changed = True
    while changed:
        changed = False
        for name, (_, cell, pins) in cells.items():
            if not name.startswith(args.spares) or name in dropped:
                continue
            if cell not in outputs:
                sys.exit(f"respin_netlist: no library has {cell} ({name})")
            driven = set()
            for pin in outputs[cell] & set(pins):
                driven |= nets_of(pins[pin])
            live = [net for net in driven if net.split("[")[0] in ports
                    or (users.get(net, set()) | users.get(net.split("[")[0], set())) - {name} - set(dropped)]
            if not live:
                dropped[name] = ("output open" if not driven else
                                 "output reaches only spares taken out")
                changed = True

    renamed = {}
    targets = instance_names(args.match) if args.match else set()
    for item in args.rename:
        spare, register = item.split("=", 1)
        if spare not in cells or spare in dropped:
            sys.exit(f"respin_netlist: {spare} is not a spare in use")
        found = [name for name in targets if name == register or name.startswith(register + "$")]
        if len(found) != 1:
            sys.exit(f"respin_netlist: {register} names {len(found)} cells of {args.match}")
        renamed[spare] = found[0]

    for name, (index, cell, _) in cells.items():
        if name in dropped:
            statements[index] = None
        elif name in renamed:
            statements[index] = statements[index].replace(f" {name} ", f" {escaped(renamed[name])} ", 1)
    with open(args.output, "w") as out:
        out.write(";".join(s for s in statements if s is not None))

    kept = sorted(name for name in cells if name.startswith(args.spares) and name not in dropped)
    with open(args.list, "w") as out:
        for name in sorted(dropped):
            out.write(f"removed  {name}  {cells[name][1]}  {dropped[name]}\n")
        for name in kept:
            reason = f"renamed to {renamed[name]}" if name in renamed else "in use"
            out.write(f"kept     {name}  {cells[name][1]}  {reason}\n")
    print(f"{sum(1 for name in cells if name.startswith(args.spares))} spare cells, "
          f"{len(dropped)} removed, {len(kept)} kept, {len(renamed)} renamed")


if __name__ == "__main__":
    main()
