import argparse
import sys

from layout_read import Def, read_lef_sizes

SLVT_SUFFIX = "_ASAP7_75t_SL"


def count(def_path, classes):
    layout = Def(def_path)
    cells = slvt = 0
    for name, master in layout.components:
        if master not in classes:
            raise ValueError(f"{def_path}: {name} is a {master}, which no LEF describes")
        kind = classes[master]
        if not kind.startswith("CORE") or kind in ("CORE WELLTAP", "CORE SPACER") \
                or "DECAP" in master or "FILLER" in master:
            continue
        cells += 1
        slvt += master.endswith(SLVT_SUFFIX)
    if cells == 0:
        raise ValueError(f"{def_path}: no standard cells")
    return cells, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tile", required=True, help="DEF of the tile")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--top", required=True, help="DEF of the top")
    parser.add_argument("--max-pct", type=float, default=25.0)
    args = parser.parse_args()

    _, classes = read_lef_sizes(args.lef)
    try:
        tile = count(args.tile, classes)
        top = count(args.top, classes)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        print("slvt share: FAIL")
        return 1

    block = (args.tiles * tile[0] + top[0], args.tiles * tile[1] + top[1])
    failed = False
    print(f"{'level':22} {'cells':>8} {'SLVT':>8} {'share %':>8}  verdict")
    for name, (cells, slvt) in ((f"tile", tile), ("top", top), (f"block ({args.tiles} tiles + top)", block)):
        share = 100.0 * slvt / cells
        verdict = "PASS" if share <= args.max_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{name:22} {cells:8d} {slvt:8d} {share:8.2f}  {verdict}")
    print(f"limit {args.max_pct:.0f}%, tile {args.tile}, top {args.top}")
    print("slvt share:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
