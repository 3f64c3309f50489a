import argparse
import sys

from layout_read import Def, read_lef_sizes, read_site_sizes


def utilization(def_path, sizes, classes, sites):
    layout = Def(def_path)
    x_min, y_min, x_max, y_max = layout.core_box(sites)
    core = (x_max - x_min) * (y_max - y_min)
    cells = taps = macros = 0.0
    for name, master in layout.components:
        if master not in sizes:
            raise ValueError(f"{def_path}: {name} is a {master}, which no LEF describes")
        kind = classes.get(master, "")
        area = sizes[master][0] * sizes[master][1]
        if kind.startswith("BLOCK"):
            macros += area
        elif kind == "CORE WELLTAP":
            taps += area
        elif kind == "CORE SPACER" or "DECAP" in master or "FILLER" in master:
            continue
        else:
            cells += area
    return core, cells, taps, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", action="append", nargs=4, metavar=("NAME", "DEF", "MIN", "MAX"),
                        required=True, help="utilization band in percent")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    sites = read_site_sizes(args.lef)
    failed = False
    print(f"{'level':8} {'core um2':>10} {'cells':>10} {'taps':>8} {'macros':>10} {'util %':>7}  band %    verdict")
    for name, def_path, low, high in args.level:
        try:
            core, cells, taps, macros = utilization(def_path, sizes, classes, sites)
        except (OSError, ValueError) as error:
            print(f"FAIL  {name}: {error}")
            failed = True
            continue
        percent = 100.0 * (cells + taps + macros) / core
        verdict = "PASS" if float(low) <= percent <= float(high) else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{name:8} {core:10.1f} {cells:10.1f} {taps:8.1f} {macros:10.1f} {percent:7.2f}  "
              f"{float(low):.0f}-{float(high):.0f}    {verdict}  {def_path}")
    print("utilization:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
