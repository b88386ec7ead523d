#!/usr/bin/env python3
"""Count the DRC windows that the sign-off's deck judged over several draws of one layout.

The sign-off's DRC (signoff run ... --only drc --seed N) clips the layout into windows of about 10 um and judges a
draw of them; each run folder's drc/ holds one GDS a window. A window's place is read from its via layers V1 to V7
(--layers, the kit's GDS numbers), which are clipped to the window, while the cells' own layers overhang it and the
straps and the outline run across the die (a window over a memory, which has no layout here, holds only the upper
vias): their joint extent must lie inside exactly one cell of a COLUMNS x ROWS
grid over the die, each cell widened by --tolerance um for the window's margin. A window that cannot be read or placed so fails the count;
it is never skipped.

Prints each draw's windows, the windows judged by any draw, and those that no draw picked, by grid cell and place.
With --instance (and --lef for the cells' sizes), also the grid cells that each named instance of the DEF overlaps,
and the draws that judged each; a name that the DEF does not place, or a master that no LEF sizes, fails. With
--new-since REFERENCE_DEF, the same for every instance of the DEF whose name the reference does not hold (fillers,
decaps and taps aside), counted by grid cell: the windows that hold an ECO's new cells, and which were judged.
"""
import argparse
import glob
import os
import sys

import klayout.db as db


def place(path, die, columns, rows, layers, tolerance):
    layout = db.Layout()
    layout.read(path)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise ValueError("%d top cells" % len(tops))
    box = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if "%d/%d" % (info.layer, info.datatype) not in layers:
            continue
        region = db.Region(tops[0].begin_shapes_rec(index))
        if not region.is_empty():
            box += region.bbox().to_dtype(layout.dbu)
    if box.empty():
        raise ValueError("no shape on the layers %s" % ", ".join(layers))
    width, height = die[0] / columns, die[1] / rows
    cells = [(column, row) for column in range(columns) for row in range(rows)
             if box.left >= column * width - tolerance and box.right <= (column + 1) * width + tolerance
             and box.bottom >= row * height - tolerance and box.top <= (row + 1) * height + tolerance]
    if len(cells) != 1:
        raise ValueError("the vias' extent (%.2f, %.2f; %.2f, %.2f) lies inside %d grid cells widened by %.1f um"
                         % (box.left, box.bottom, box.right, box.top, len(cells), tolerance))
    return cells[0]


# name: (master, x, y, orientation) of the COMPONENTS section, for the names given or (names None) every one; the
# DEF may escape a hierarchical name's dividers. A component whose place cannot be read fails.
def read_instances(def_file, names, units):
    places, inside = {}, False
    for line in open(def_file):
        fields = line.replace("(", " ").replace(")", " ").split()
        if fields[:1] == ["COMPONENTS"]:
            inside = True
        elif fields[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and fields[:1] == ["-"]:
            name = fields[1].replace("\\", "")
            if names is not None and name not in names:
                continue
            status = next((index for index, field in enumerate(fields) if field in ("PLACED", "FIXED")), None)
            if status is None or len(fields) < status + 4:
                raise ValueError("%s: the place of %s is not on its first line" % (def_file, name))
            places[name] = (fields[2], float(fields[status + 1]) / units, float(fields[status + 2]) / units,
                            fields[status + 3])
    return places


def overlaps(x, y, w, h, width, height, columns, rows):
    for column in range(int(x // width), int((x + w) // width) + 1):
        for row in range(int(y // height), int((y + h) // height) + 1):
            if column >= columns or row >= rows:
                continue
            share = (min(x + w, (column + 1) * width) - max(x, column * width)) * \
                (min(y + h, (row + 1) * height) - max(y, row * height)) / (w * h)
            if share > 0:
                yield column, row, share


def outline(place, sizes):
    master, x, y, orient = place
    # a quarter turn swaps the outline
    w, h = sizes[master][::-1] if orient in ("E", "W", "FE", "FW") else sizes[master]
    return x, y, w, h


def read_sizes(lef_files, masters):
    sizes, macro = {}, None
    for path in lef_files:
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro in masters:
                sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for its die area")
    parser.add_argument("--columns", type=int, default=18)
    parser.add_argument("--rows", type=int, default=14)
    parser.add_argument("--layers", default="21/0,25/0,35/0,45/0,55/0,65/0,75/0",
                        help="the via layers that are clipped to a window")
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--instance", action="append", default=[], help="an instance of the DEF to place in the grid")
    parser.add_argument("--lef", action="append", default=[], help="a LEF that sizes the instances' masters")
    parser.add_argument("--new-since", help="a reference DEF: place the instances that it does not hold")
    parser.add_argument("runs", nargs="+", help="sign-off run folders, each with a drc/ folder")
    args = parser.parse_args()

    die = None
    units = 1000.0
    for line in open(args.def_file):
        fields = line.replace("(", " ").replace(")", " ").split()
        if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(fields[3])
        if fields and fields[0] == "DIEAREA":
            values = [float(value) / units for value in fields[1:5]]
            die = (values[2] - values[0], values[3] - values[1])
            break
    if die is None:
        print("FAIL %s has no DIEAREA" % args.def_file)
        return 1

    judged = {}
    failed = 0
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            print("FAIL %s: no window in drc/" % run)
            failed += 1
            continue
        cells = set()
        for path in files:
            try:
                cell = place(path, die, args.columns, args.rows, args.layers.split(","), args.tolerance)
            except Exception as error:  # an unreadable or unplaced window fails the count
                print("FAIL %s: %s" % (path, error))
                failed += 1
                continue
            cells.add(cell)
            judged.setdefault(cell, []).append(os.path.basename(run.rstrip("/")))
        print("DRAW %s: %d window files, %d grid cells" % (run, len(files), len(cells)))
    total = args.columns * args.rows
    width, height = die[0] / args.columns, die[1] / args.rows
    print("CHECK %d of %d windows judged by %d draws on a %.3f x %.3f um die (%d x %d grid, %.2f x %.2f um)"
          % (len(judged), total, len(args.runs), die[0], die[1], args.columns, args.rows, width, height))
    for row in range(args.rows):
        for column in range(args.columns):
            if (column, row) not in judged:
                print("UNJUDGED column %d row %d: x %.2f to %.2f um, y %.2f to %.2f um"
                      % (column, row, column * width, (column + 1) * width, row * height, (row + 1) * height))
    if args.instance:
        places = read_instances(args.def_file, set(args.instance), units)
        sizes = read_sizes(args.lef, {where[0] for where in places.values()})
        for name in args.instance:
            if name not in places:
                print("FAIL instance %s is not placed in %s" % (name, args.def_file))
                failed += 1
                continue
            master, x, y, orient = places[name]
            if master not in sizes:
                print("FAIL no LEF sizes %s, the master of %s" % (master, name))
                failed += 1
                continue
            for column, row, share in overlaps(*outline(places[name], sizes), width, height, args.columns, args.rows):
                draws = judged.get((column, row), [])
                print("INSTANCE %s (%s at %.3f, %.3f um): %.0f%% of it in column %d row %d, %s"
                      % (name, master, x, y, 100 * share, column, row,
                         "judged by %d draws (%s)" % (len(draws), ", ".join(draws)) if draws else "judged by no draw"))
    if args.new_since:
        try:
            reference = read_instances(args.new_since, None, units)
            places = read_instances(args.def_file, None, units)
        except (OSError, ValueError) as error:
            print("FAIL %s" % error)
            return 1
        new = {name: where for name, where in places.items() if name not in reference
               and not where[0].startswith(("FILLER", "DECAP", "TAPCELL"))}
        if not reference or not new:
            print("FAIL %d instances in %s, %d new ones in %s" % (len(reference), args.new_since, len(new),
                                                                    args.def_file))
            return 1
        sizes = read_sizes(args.lef, {where[0] for where in new.values()})
        cells = {}
        for name, where in sorted(new.items()):
            if where[0] not in sizes:
                print("FAIL no LEF sizes %s, the master of %s" % (where[0], name))
                failed += 1
                continue
            for column, row, share in overlaps(*outline(where, sizes), width, height, args.columns, args.rows):
                cells.setdefault((column, row), []).append(name)
        held = sorted(cells)
        print("NEW %d instances of %s that %s does not hold (fillers, decaps and taps aside) lie in %d grid cells, "
              "%d of them judged" % (len(new), args.def_file, args.new_since, len(held),
                                     sum(1 for cell in held if cell in judged)))
        for column, row in held:
            draws = judged.get((column, row), [])
            print("NEW column %d row %d: %d new instances, %s" % (column, row, len(cells[(column, row)]),
                  "judged by %d draws" % len(draws) if draws else "judged by no draw"))
        print("FIGURE drc_new_cell_windows %d" % len(held))
        print("FIGURE drc_new_cell_windows_unjudged %d" % sum(1 for cell in held if cell not in judged))
    print("FIGURE drc_windows_judged %d" % len(judged))
    print("FIGURE drc_windows_unjudged %d" % (total - len(judged)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
