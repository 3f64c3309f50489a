#!/usr/bin/env python3
"""Copies a register stream with the first write to ID expected to succeed."""

import sys

ACCESS = 0x04
ID_WRITE = 0x110000
ID_WRITE_MASK = 0x111FFF


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().splitlines()
    for index, line in enumerate(lines):
        if line.startswith("//"):
            continue
        record = int(line, 16)
        if record >> 264 == ACCESS and record >> 64 & ID_WRITE_MASK == ID_WRITE:
            lines[index] = "%068x" % (record ^ 1 << 84)
            break
    else:
        sys.exit("no write to ID in %s" % source)
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
