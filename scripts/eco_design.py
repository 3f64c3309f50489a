#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources: every RTL
and testbench path points into the copy, and the rest is kept."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("source", help="design.json of the patched copy")
parser.add_argument("prefix", help="folder of the copy, relative to the project's root")
parser.add_argument("output")
args = parser.parse_args()

design = json.load(open(args.source))
moved = ("rtl/", "tb/")


def place(path):
    return f"{args.prefix}/{path}" if path.startswith(moved) else path


design["files"] = [place(path) for path in design["files"]]
design["bench"]["files"] = [place(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [place(path) for path in design["bench"]["inc"]]
with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
