#!/usr/bin/env python3
"""Count the top's own cells in a flat netlist, apart from tiles and SRAMs."""

import re
import sys
from collections import Counter

HARD = ("nzt_tile", "fakeram")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")

counts = Counter()
with open(sys.argv[1]) as netlist:
    for line in netlist:
        found = re.match(r"\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", line)
        if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
            counts[found.group(1)] += 1

hard = sum(n for cell, n in counts.items() if cell.startswith(HARD))
own = sum(counts.values()) - hard
flops = sum(n for cell, n in counts.items() if FLOP.match(cell) and not cell.startswith("ICG"))
gates = sum(n for cell, n in counts.items() if cell.startswith("ICG"))
inverters = sum(n for cell, n in counts.items() if cell.startswith("INV"))
buffers = sum(n for cell, n in counts.items() if cell.startswith(("BUF", "HB")))
print(f"own cells {own}")
print(f"flops {flops}")
print(f"clock gates {gates}")
print(f"inverters {inverters}")
print(f"buffers {buffers}")
print(f"tiles and SRAMs {hard}")
