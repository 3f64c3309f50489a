#!/usr/bin/env python3
"""Compares the count line of each bench run between two folders of logs.

The release log gives its final count line. The other gives the line printed
before the coincident reset steps where it has one, and else its final line.
Both runs must end in BENCH PASS.
"""
import argparse
import pathlib
import re
import sys

COUNTS = re.compile(r"^(before the coincident steps: )?(\d+ quads, \d+ masks, \d+ fill beats in \d+ packets, \d+ cycles)$")


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",").replace("=", "-")


def read_log(path):
    """Returns the final count line, the one before the coincident steps and the last BENCH line."""
    final = None
    before_steps = None
    verdict = None
    for line in path.read_text(errors="replace").splitlines():
        line = line.strip()
        if line.startswith("BENCH"):
            verdict = line
        match = COUNTS.match(line)
        if match and match.group(1):
            before_steps = match.group(2)
        elif match:
            final = match.group(2)
    return final, before_steps, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", type=pathlib.Path, help="plusargs of each run, one a line")
    parser.add_argument("release", type=pathlib.Path, help="logs of the release's testbench")
    parser.add_argument("now", type=pathlib.Path, help="logs of this testbench")
    args = parser.parse_args()

    runs = [line.strip() for line in args.runs.read_text().splitlines() if line.strip()]
    failed = 0
    for plusargs in runs:
        name = run_name(plusargs)
        release, _, release_verdict = read_log(args.release / f"{name}.log")
        final, before_steps, now_verdict = read_log(args.now / f"{name}.log")
        now = before_steps or final
        if release_verdict != "BENCH PASS" or now_verdict != "BENCH PASS":
            print(f"failed  {name}: release {release_verdict}, now {now_verdict}")
            failed += 1
        elif release is None or release != now:
            print(f"differs  {name}: release {release}, now {now}")
            failed += 1
        else:
            print(f"same  {name}: {now}")
    print(f"{len(runs) - failed} of {len(runs)} runs with the same counts")
    return 1 if failed or not runs else 0


if __name__ == "__main__":
    sys.exit(main())
