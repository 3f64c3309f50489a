#!/usr/bin/env python3
"""Which of the die's DRC windows hold changed shapes, and which draws of the
sign-off's sampled deck checked them.

The die is cut into the sign-off's grid of windows of about 10 um. A draw's
folder holds one cut of the layout per window it checked (window*.gds); each
cut is placed on the grid by its gate shapes, which lie inside the window and
its margin. A cut whose gates fit no window or several can't be placed, and
fails the script where one of the windows that it may be holds changed
shapes, and is otherwise counted as checking none. The script
fails too when a window with changed shapes was checked by no draw."""

import argparse
import glob
import math
import os
import sys

import klayout.db as kdb

GATE = (7, 0)
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0),
          "VIA_VIA12": (21, 0), "VIA_VIA23": (25, 0), "VIA_VIA34": (35, 0), "VIA_VIA45": (45, 0),
          "VIA_VIA56": (55, 0), "VIA_VIA67": (65, 0)}
# the cut's margin round its window (0.6 um) and half a gate
REACH = 0.7


class Unplaced(ValueError):
    """A cut whose gates lie where two windows' cuts overlap."""

    def __init__(self, text, candidates):
        super().__init__(text)
        self.candidates = candidates


def grid(width, height, size):
    columns, rows = math.ceil(width / size), math.ceil(height / size)
    return columns, rows, width / columns, height / rows


def place(path, columns, rows, step_x, step_y):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    index = layout.find_layer(*GATE)
    if top is None or index is None:
        raise ValueError(f"{path}: no top cell or no gate layer")
    xs, ys = [], []
    for shape in top.begin_shapes_rec(index).each():
        box = shape.shape().bbox().transformed(shape.trans()).to_dtype(layout.dbu)
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        raise ValueError(f"{path}: no gate shapes")
    # The window whose cut, with its margin, holds the most gates. The cut also
    # carries its nearest tap cell, which may lie outside it, so a few gates
    # are allowed out.
    counts = {}
    for x, y in zip(xs, ys):
        for column in {int((x - REACH) // step_x), int((x + REACH) // step_x)}:
            for row in {int((y - REACH) // step_y), int((y + REACH) // step_y)}:
                counts[(column, row)] = counts.get((column, row), 0) + 1
    ranked = sorted(counts.items(), key=lambda item: -item[1])
    (column, row), best = ranked[0]
    if best < 0.95 * len(xs) or (len(ranked) > 1 and ranked[1][1] >= 0.95 * len(xs)):
        candidates = [window for window, count in ranked if count >= 0.95 * len(xs)]
        raise Unplaced(f"{path}: its {len(xs)} gates fit {len(candidates)} windows", candidates)
    if not (0 <= column < columns and 0 <= row < rows):
        raise ValueError(f"{path}: its gates lie off the die")
    return (column, row), layout


def holds_change(layout, boxes):
    """Whether the cut holds a shape of the changed layout over one of the boxes."""
    top = layout.top_cell()
    for name, box in boxes:
        layer = LAYERS.get(name.split(".")[0])
        index = layout.find_layer(*layer) if layer else None
        if index is None:
            continue
        search = box.to_itype(layout.dbu)
        if not kdb.Region(top.begin_shapes_rec_touching(index, search)).is_empty():
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--boxes", required=True, help="changed shapes: NAME x0 y0 x1 y1 in um, a line each")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--window", type=float, default=10.0)
    parser.add_argument("--draw", nargs=2, action="append", required=True, metavar=("NAME", "FOLDER"),
                        help="a draw's name and its drc folder")
    args = parser.parse_args()

    columns, rows, step_x, step_y = grid(*args.die, args.window)
    changed = {}
    shapes = {}
    for line in open(args.boxes):
        name, *numbers = line.split()
        x0, y0, x1, y1 = map(float, numbers)
        for column in range(int(x0 // step_x), int(x1 // step_x) + 1):
            for row in range(int(y0 // step_y), int(y1 // step_y) + 1):
                changed[(column, row)] = changed.get((column, row), 0) + 1
                shapes.setdefault((column, row), []).append((name, kdb.DBox(x0, y0, x1, y1)))
    if not changed:
        print("FAIL no changed shapes read")
        return 1

    failures = 0
    checked = {}
    for name, folder in args.draw:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            print(f"FAIL draw {name}: no windows in {folder}")
            failures += 1
            continue
        windows = set()
        unplaced = 0
        for path in files:
            try:
                window, layout = place(path, columns, rows, step_x, step_y)
                windows.add(window)
                if window in changed and not holds_change(layout, shapes[window]):
                    print(f"FAIL draw {name}: {path} is placed on window {window}, but holds none of its changed shapes")
                    failures += 1
            except Unplaced as error:
                # counted as checking none of its windows; fatal only where one holds changes
                unplaced += 1
                if any(window in changed for window in error.candidates):
                    print(f"FAIL draw {name}: {error}, one of which holds changed shapes")
                    failures += 1
            except ValueError as error:
                print(f"FAIL draw {name}: {error}")
                failures += 1
        hits = sorted(set(changed) & windows)
        for window in hits:
            checked.setdefault(window, []).append(name)
        print(f"draw {name}: {len(files)} windows, {len(windows)} placed on the grid ({unplaced} at a shared edge, "
              f"none of whose windows holds changes), {len(hits)} of them hold changed shapes")

    print(f"{len(changed)} of the die's {columns * rows} windows ({step_x:.3f} x {step_y:.3f} um) hold changed shapes")
    print(f"{'window':10} {'x um':>16} {'y um':>16} {'shapes':>7}  draws")
    for column, row in sorted(changed):
        draws = checked.get((column, row), [])
        print(f"{column:3d},{row:<6d} {column * step_x:7.2f}-{(column + 1) * step_x:7.2f} "
              f"{row * step_y:7.2f}-{(row + 1) * step_y:7.2f} {changed[(column, row)]:7d}  {' '.join(draws) or 'none'}")
    unchecked = [window for window in changed if window not in checked]
    print(f"windows with changed shapes checked by no draw: {len(unchecked)}")
    failures += len(unchecked)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
