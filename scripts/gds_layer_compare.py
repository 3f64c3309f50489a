#!/usr/bin/env python3
"""Which mask layers differ between two GDS files of one design.

Every cell but the top is compared by a checksum of its shapes, so the
blocks' and cells' layouts must be equal; the top's cell placements must be
equal too, and the top's own shapes are compared layer by layer by XOR.
Layers named with --frozen must not differ, nor any cell but the top; the
script fails if they do, or if a file can't be read."""

import argparse
import hashlib
import sys

import klayout.db as kdb

NAMES = {(19, 0): "M1", (20, 0): "M2", (30, 0): "M3", (40, 0): "M4", (50, 0): "M5", (60, 0): "M6",
         (70, 0): "M7", (80, 0): "M8", (90, 0): "M9", (18, 0): "V0", (21, 0): "V1", (25, 0): "V2",
         (35, 0): "V3", (45, 0): "V4", (55, 0): "V5", (65, 0): "V6", (75, 0): "V7", (85, 0): "V8",
         (95, 0): "V9", (100, 0): "BOUNDARY", (235, 0): "DIEAREA"}
VIA_PREFIX = "VIA_"


def layer_name(info):
    key = (info.layer, info.datatype)
    if key in NAMES:
        return NAMES[key]
    base = NAMES.get((info.layer, 0))
    if base and info.datatype == 251:
        return base + ".PIN"
    if base and info.datatype == 2:
        return base + ".LABEL"
    return f"{info.layer}/{info.datatype}"


def cell_digest(layout, cell):
    digest = hashlib.sha256()
    for index in layout.layer_indexes():
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            digest.update(str(layout.get_info(index)).encode())
            digest.update("\n".join(shapes).encode())
    instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans}" for inst in cell.each_inst())
    digest.update("\n".join(instances).encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--frozen", nargs="*", default=[], help="layers that must not differ")
    parser.add_argument("--boxes", help="write the changed shapes' boxes here, in um: layer x0 y0 x1 y1")
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = kdb.Layout()
        layout.read(path)
        if layout.top_cell() is None:
            raise SystemExit(f"gds_layer_compare: {path} has no single top cell")
        layouts.append(layout)
    before, after = layouts
    top_before, top_after = before.top_cell(), after.top_cell()
    failures = []

    # every cell under the top
    names_before = {cell.name for cell in before.each_cell()} - {top_before.name}
    names_after = {cell.name for cell in after.each_cell()} - {top_after.name}
    for name in sorted(names_before ^ names_after):
        failures.append(f"cell {name} is in one file only")
    differing = [name for name in sorted(names_before & names_after)
                 if cell_digest(before, before.cell(name)) != cell_digest(after, after.cell(name))]
    for name in differing:
        failures.append(f"cell {name} differs")
    print(f"cells under the top: {len(names_before & names_after)} compared, {len(differing)} differ")

    # placements in the top: cells and blocks must stay; vias count to their layers
    def is_via(layout, index):
        return layout.cell(index).name.startswith(VIA_PREFIX)

    def placements(layout, top, vias):
        return sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans}" for inst in top.each_inst()
                      if is_via(layout, inst.cell_index) == vias)

    place_before, place_after = placements(before, top_before, False), placements(after, top_after, False)
    moved = len(set(place_before) ^ set(place_after))
    print(f"cell placements in the top: {len(place_before)} before, {len(place_after)} after, {moved} differ")
    if moved or len(place_before) != len(place_after):
        failures.append(f"{moved} cell placements in the top differ")
    via_before, via_after = placements(before, top_before, True), placements(after, top_after, True)
    via_changed = set(via_before) ^ set(via_after)
    boxes = []
    for layout, top in ((before, top_before), (after, top_after)):
        for inst in top.each_inst():
            if is_via(layout, inst.cell_index):
                key = f"{layout.cell(inst.cell_index).name} {inst.cplx_trans}"
                if key in via_changed:
                    box = inst.bbox().to_dtype(layout.dbu)
                    boxes.append((layout.cell(inst.cell_index).name, box))
    print(f"via placements in the top: {len(via_before)} before, {len(via_after)} after, {len(via_changed)} differ")
    via_layers = {}
    for entry in via_changed:
        name = entry.split()[0]
        layout = after if after.cell(name) is not None else before
        cell = layout.cell(name)
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                via_layers[layer_name(layout.get_info(index))] = via_layers.get(layer_name(layout.get_info(index)), 0) + 1

    # the top's own shapes, layer by layer
    infos = {}
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = info
    changed = []
    print(f"{'layer':10} {'shapes before':>14} {'shapes after':>13} {'area changed um2':>17}")
    for key in sorted(infos):
        regions = []
        counts = []
        for layout, top in ((before, top_before), (after, top_after)):
            index = layout.find_layer(infos[key])
            if index is None:
                regions.append(kdb.Region())
                counts.append(0)
                continue
            regions.append(kdb.Region(top.shapes(index)))
            counts.append(top.shapes(index).size())
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        name = layer_name(infos[key])
        if not difference.is_empty():
            changed.append(name)
            boxes.extend((name, polygon.bbox().to_dtype(before.dbu)) for polygon in difference.each())
        print(f"{name:10} {counts[0]:14} {counts[1]:13} {area:17.4f}")
    for name, count in sorted(via_layers.items()):
        print(f"{name:10} {count} via placements differ")
        if name not in changed:
            changed.append(name)
    print("layers changed: " + (" ".join(changed) if changed else "none"))
    for name in changed:
        if name in args.frozen or name.split(".")[0] in args.frozen:
            failures.append(f"layer {name} changed")
    if args.boxes:
        with open(args.boxes, "w") as handle:
            for name, box in boxes:
                handle.write(f"{name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
    for failure in failures:
        print("FAIL " + failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
