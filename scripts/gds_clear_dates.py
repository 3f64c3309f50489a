#!/usr/bin/env python3
"""Set the dates in a GDS file's library and structure headers to zero, in place.

The stream writer stamps each BGNLIB and BGNSTR record with the time of the
run, so two runs of the same layout differ only there. With the dates cleared,
the same layout gives the same bytes, and a SHA-256 of the file compares runs.
Every other record is copied unchanged; the script fails on a file that does
not parse as a sequence of GDS records.
"""
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def clear_dates(data: bytearray) -> int:
    position = 0
    cleared = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"truncated record header at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"bad record length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            cleared += 1
        if kind == ENDLIB:
            ended = True
            break
        position += length
    if not ended:
        raise ValueError("no ENDLIB record")
    return cleared


def main() -> int:
    if len(sys.argv) != 2:
        print("usage: gds_clear_dates.py FILE.gds", file=sys.stderr)
        return 2
    path = sys.argv[1]
    data = bytearray(open(path, "rb").read())
    try:
        cleared = clear_dates(data)
    except ValueError as error:
        print(f"gds_clear_dates: {path}: {error}", file=sys.stderr)
        return 1
    if cleared == 0:
        print(f"gds_clear_dates: {path}: no header record", file=sys.stderr)
        return 1
    with open(path, "wb") as out:
        out.write(data)
    print(f"gds_clear_dates: {path}: {cleared} headers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
