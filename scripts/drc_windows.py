#!/usr/bin/env python3
"""Count the die's windows that signoff's DRC deck has run on.

signoff runs the kit's DRC deck on a sample of the die's windows (36, or a
fifth of them) and writes each window's clipped layout as
drc/windowN.gds in its output folder; --seed draws another sample. This
script reads those files from one or more signoff output folders, places
each window on the die's grid of windows by the centre of its V1 shapes
(or of its M1 and M2 shapes where it has no V1), and prints how many
distinct windows each folder adds and the union. With --missing it then
lists the windows that no folder holds, by column and row (from the
lower left, counting from 0) and their box in um; with --at X Y it says
whether the window that holds the point X, Y (um) was drawn.

Run with the klayout module's Python ($PYTHON_EXE):
  $PYTHON_EXE scripts/drc_windows.py --columns 18 --rows 12 \\
      --die 173.124 116.640 build/signoff/full build/signoff/drc_seed1 ...

A folder without window files, or a window without V1, M1 and M2 shapes,
fails the run.
"""

import argparse
import glob
import os
import sys

import klayout.db as kdb

V1 = (21, 0)   # the platform's GDS layer of V1
M1 = (19, 0)
M2 = (20, 0)


# A window over a strap or a macro's edge can hold no V1 at all: M1 and M2
# place it then.
def window_of(path, width, height):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = kdb.Box()
    for layers in ([V1], [M1, M2]):
        for layer in layers:
            index = layout.find_layer(*layer)
            if index is not None:
                for shape in top.shapes(index).each():
                    box += shape.bbox()
        if not box.empty():
            break
    if box.empty():
        raise SystemExit(f"drc_windows: {path} has no V1, M1 or M2 shape")
    box = box.to_dtype(layout.dbu)
    centre_x = (box.left + box.right) / 2
    centre_y = (box.bottom + box.top) / 2
    return int(centre_x // width), int(centre_y // height)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--missing", action="store_true",
                        help="list the windows that no folder holds")
    parser.add_argument("--at", type=float, nargs=2, action="append", default=[],
                        metavar=("X", "Y"), help="say whether the window at this point (um) was drawn")
    parser.add_argument("folders", nargs="+", help="signoff output folders (with drc/)")
    args = parser.parse_args()
    width = args.die[0] / args.columns
    height = args.die[1] / args.rows
    union = set()
    for folder in args.folders:
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            raise SystemExit(f"drc_windows: no window files in {folder}/drc")
        windows = {window_of(path, width, height) for path in files}
        if len(windows) != len(files):
            raise SystemExit(f"drc_windows: {len(files)} window files in {folder} "
                             f"fall on {len(windows)} windows of the grid")
        added = len(windows - union)
        union |= windows
        print(f"{folder}: {len(windows)} windows, {added} new, union {len(union)} "
              f"of {args.columns * args.rows}")
    if args.missing:
        for row in range(args.rows):
            for column in range(args.columns):
                if (column, row) not in union:
                    print(f"missing: column {column} row {row} box "
                          f"{column * width:.3f} {row * height:.3f} "
                          f"{(column + 1) * width:.3f} {(row + 1) * height:.3f}")
    for x, y in args.at:
        if not (0 <= x < args.die[0] and 0 <= y < args.die[1]):
            raise SystemExit(f"drc_windows: the point {x} {y} lies outside the die")
        column, row = int(x // width), int(y // height)
        state = "drawn" if (column, row) in union else "not drawn"
        print(f"at {x} {y}: column {column} row {row}, {state}")


if __name__ == "__main__":
    main()
