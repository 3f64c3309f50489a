#!/usr/bin/env python3
"""Order rtl/*.sv for compilation (package first, each module after the
modules it instantiates) and write the list into design.json."""

import argparse
import glob
import json
import re
from pathlib import Path


def compile_order(root):
    files = sorted(str(path.relative_to(root)) for path in Path(root).glob("rtl/*.sv"))
    texts = {name: (Path(root) / name).read_text() for name in files}
    defines = {}
    for name, text in texts.items():
        for unit in re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.M):
            defines[unit] = name

    needs = {}
    for name, text in texts.items():
        used = re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?u_\w+\s*\(", text, re.M | re.S)
        used += re.findall(r"\bimport\s+(\w+)::", text)
        needs[name] = sorted({defines[unit] for unit in used if unit in defines} - {name})

    order = []

    def visit(name, path=()):
        if name in order:
            return
        if name in path:
            raise SystemExit(f"instantiation loop through {name}")
        for other in needs[name]:
            visit(other, path + (name,))
        order.append(name)

    packages = [name for name in files if re.search(r"^\s*package\s", texts[name], re.M)]
    for name in packages + files:
        visit(name)
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--write", action="store_true", help="update design.json")
    args = parser.parse_args()
    order = compile_order(args.root)
    if args.write:
        path = Path(args.root) / "design.json"
        design = json.loads(path.read_text())
        design["files"] = order
        path.write_text(json.dumps(design, indent=2) + "\n")
    print("\n".join(order))


if __name__ == "__main__":
    main()
