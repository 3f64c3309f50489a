#!/usr/bin/env python3
"""Tile boundary paths, the tile's timing model against flat timing."""
import argparse
import sys

CLASSES = ("broadcast", "stall", "gather")


def read_rows(path):
    rows = {}
    done = False
    with open(path) as report:
        for line in report:
            if line.startswith("boundary: done"):
                done = True
            if not line.startswith("ROW "):
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"{path}: unparsed line: {line.strip()}")
            _, kind, key, slack, start, end = fields
            if kind not in CLASSES:
                sys.exit(f"{path}: unknown class {kind}")
            slot = rows.setdefault(kind, {})
            value = float(slack)
            if key not in slot or value < slot[key][0]:
                slot[key] = (value, start, end)
    if not done:
        sys.exit(f"{path}: the session did not finish")
    for kind in CLASSES:
        if not rows.get(kind):
            sys.exit(f"{path}: no paths in class {kind}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--side", required=True, choices=("setup", "hold"))
    parser.add_argument("--flat", required=True)
    parser.add_argument("--flat-separate", required=True, help="flat, inputs of one signal timed one by one")
    parser.add_argument("--model", required=True)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--limit", type=float, default=5.0)
    options = parser.parse_args()

    flat = read_rows(options.flat)
    separate = read_rows(options.flat_separate)
    model = read_rows(options.model)
    failed = 0
    print(f"{options.side}: model against flat, ps (optimism = model - flat)")
    for kind in CLASSES:
        worst_flat = sorted(flat[kind], key=lambda key: flat[kind][key][0])[:options.count]
        worst_model = sorted(model[kind], key=lambda key: model[kind][key][0])[:options.count]
        keys = list(dict.fromkeys(worst_flat + worst_model))
        print(f"\n{kind}: {len(flat[kind])} boundary pins flat, {len(model[kind])} as model")
        print(f"{'pin':48s} {'flat':>8s} {'model':>8s} {'optimism':>9s} {'separate':>9s}  verdict")
        for key in sorted(keys, key=lambda key: flat[kind].get(key, (1e9,))[0]):
            if key not in flat[kind] or key not in model[kind] or key not in separate[kind]:
                print(f"{key:48s} missing from a view  FAIL")
                failed += 1
                continue
            flat_slack = flat[kind][key][0]
            model_slack = model[kind][key][0]
            separate_slack = separate[kind][key][0]
            optimism = model_slack - flat_slack
            if optimism <= options.limit:
                verdict = "ok"
            elif model_slack - separate_slack <= options.limit:
                verdict = "residue: joint inputs"
            else:
                verdict = "FAIL"
                failed += 1
            print(f"{key:48s} {flat_slack:8.1f} {model_slack:8.1f} {optimism:+9.1f} {separate_slack:9.1f}  {verdict}")
    print(f"\nboundary {options.side}: {'FAIL' if failed else 'PASS'} ({failed} rows over {options.limit} ps not explained)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
