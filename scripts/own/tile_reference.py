#!/usr/bin/env python3
"""The register pin that the tile's signed-off constraints count input delays from."""
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

MINIMUM = re.compile(r"^set_input_delay .*-min .*-reference_pin \[get_pins \{([^}]+)\}\] \[get_ports \{(in_[^}]+)\}\]$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the constraints as the tile's sign-off applied them at FF")
    parser.add_argument("--report", required=True, help="that sign-off run's report.json")
    parser.add_argument("--tile-def", required=True, help="the tile's layout, which that run must have read")
    options = parser.parse_args()

    report = json.loads(Path(options.report).read_text())
    recorded = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")]
    digest = hashlib.sha256(Path(options.tile_def).read_bytes()).hexdigest()
    if digest not in recorded:
        sys.exit(f"{options.report}: the sign-off run read another layout than {options.tile_def}")

    pins = {}
    for line in Path(options.sdc).read_text().splitlines():
        if line.startswith("set_input_delay") and "-min" in line and "{in_" in line:
            match = MINIMUM.match(line)
            if not match:
                sys.exit(f"{options.sdc}: unparsed line: {line}")
            pins.setdefault(match.group(1), []).append(match.group(2))
    if not pins:
        sys.exit(f"{options.sdc}: no minimum input delay on an in_* port")
    if len(pins) > 1:
        sys.exit(f"{options.sdc}: in_* ports count from {len(pins)} pins: {', '.join(sorted(pins))}")
    print(next(iter(pins)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
