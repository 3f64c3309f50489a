#!/usr/bin/env python3
"""Count the top's own cells in a flat netlist or a DEF, apart from tiles,
SRAMs, taps and fill."""

import re
import sys
from collections import Counter

HARD = ("nzt_tile", "fakeram")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")

counts = Counter()
with open(sys.argv[1]) as text:
    if sys.argv[1].endswith(".def"):
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*- \S+ (\S+)", line) if inside else None
            if found:
                counts[found.group(1)] += 1
    else:
        for line in text:
            found = re.match(r"\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                counts[found.group(1)] += 1


def total(prefixes):
    return sum(n for cell, n in counts.items() if cell.startswith(prefixes))


hard = total(HARD)
physical = total(PHYSICAL)
print(f"own cells {sum(counts.values()) - hard - physical}")
print(f"flops {sum(n for cell, n in counts.items() if FLOP.match(cell))}")
print(f"clock gates {total(('ICG',))}")
print(f"inverters {total(('INV',))}")
print(f"buffers {total(('BUF', 'HB'))}")
print(f"taps and fill {physical}")
print(f"tiles and SRAMs {hard}")
