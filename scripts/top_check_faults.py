#!/usr/bin/env python3
"""Plant one fault at a time in a copy of the placed top's DEF and see the
floorplan check fail on the item that covers it."""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def move_tile(text):
    # widen the channel west of u_tile5 past 12 um
    return re.sub(r"(- u_tile5 nzt_tile \+ FIXED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 4000), text, count=1)


def flip_sram(text):
    # raw macro 1 turned to face away from raw macro 0
    return re.sub(r"(- u_raw_store\.g_macro\\\[1\\\]\S* fakeram7_256x256 \+ FIXED \( \d+ \d+ \) )N ;",
                  r"\1FN ;", text, count=1)


def pin_east(text):
    # one quad pin put on the east edge
    die = re.search(r"DIEAREA \( \S+ \S+ \) \( (\d+) \S+ \)", text).group(1)
    return re.sub(r"(- quad_data\[0\] \+ NET .*?\+ PLACED \( )\d+", lambda m: m.group(1) + die,
                  text, count=1, flags=re.S)


def pin_layer(text):
    # one fill pin raised to M8, which carries only supplies
    return re.sub(r"(- fill_data\[0\] \+ NET .*?LAYER )M5", r"\1M8", text, count=1, flags=re.S)


def cut_chain(text):
    # the apb_pclk chain loses its port
    return re.sub(r"\( PIN scan_out\[3\] \)", "", text, count=1)


FAULTS = [("tile channels", move_tile), ("sram orientation", flip_sram), ("pin sides", pin_east),
          ("pin layers", pin_layer), ("chain 3", cut_chain)]


def failing(output):
    return {line[6:28].strip() for line in output.splitlines() if line.startswith("FAIL  ")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check's command, after --")
    args = parser.parse_args()
    command = args.check[1:] if args.check[:1] == ["--"] else args.check

    base = subprocess.run(command + ["--def", args.def_file], capture_output=True, text=True)
    before = failing(base.stdout)
    text = Path(args.def_file).read_text()
    Path(args.work).mkdir(parents=True, exist_ok=True)
    missed = 0
    for item, plant in FAULTS:
        changed = plant(text)
        if changed == text:
            print(f"MISS  {item:22s} the fault could not be planted")
            missed += 1
            continue
        path = Path(args.work) / f"{item.replace(' ', '_')}.def"
        path.write_text(changed)
        run = subprocess.run(command + ["--def", str(path)], capture_output=True, text=True)
        caught = item in failing(run.stdout) - before and run.returncode != 0
        print(f"{'CAUGHT' if caught else 'MISS  '} {item:22s} {path}")
        missed += not caught
    print(f"{len(FAULTS) - missed} caught, {missed} missed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
