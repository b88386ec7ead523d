#!/usr/bin/env python3
"""Compare the timing views of two hand-off folders arc by arc, for the integration notes of a release.

Every arc of the reference must be in the new view with the same related clock, and the other way round; a missing,
added or re-related arc fails. Table values may change: each arc's largest difference over every point of the
reference table is reported, and the arcs that moved by more than --report are listed with their figure.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "checks"))
import abstract  # noqa: E402


def table_points(axes, table):
    rows = axes[0] if axes[0] else [None]
    for row, first in enumerate(rows):
        for column, second in enumerate(axes[1]):
            yield first, second, table[row][column]


def largest_change(old, new, where):
    worst = (0.0, None)
    for first, second, value in table_points(old["axes"], old["table"]):
        try:
            other = abstract.lookup(new["axes"], new["table"], first if first is not None else 0.0, second)
        except abstract.Failure as failure:
            raise abstract.Failure("%s: the new table does not reach the old point (%s, %s): %s"
                                   % (where, first, second, failure))
        change = other - value
        if abs(change) > abs(worst[0]):
            worst = (change, (first, second, value, other))
    return worst


def inside(axes, first, second):
    try:
        abstract.axis_position(axes[0], first if first is not None else 0.0)
        abstract.axis_position(axes[1], second)
    except abstract.Failure:
        return False
    return True


# --common: views whose tables span other slews and loads are compared at every point of either table that lies
# inside the other's axes, each value read from the other table by the same bilinear interpolation; points of a
# table outside the other's axes are counted and left out, and an arc with no common point fails
def common_change(old, new, where, skipped):
    worst, compared = (0.0, None), 0
    for one, other, sign in ((old, new, 1.0), (new, old, -1.0)):
        for first, second, value in table_points(one["axes"], one["table"]):
            if not inside(other["axes"], first, second):
                skipped[0] += 1
                continue
            compared += 1
            change = sign * (abstract.lookup(other["axes"], other["table"], first if first is not None else 0.0,
                                             second) - value)
            if abs(change) > abs(worst[0]):
                before, after = (value, value + change) if sign > 0 else (value - change, value)
                worst = (change, (first, second, before, after))
    if not compared:
        raise abstract.Failure("%s: no point of either table lies inside the other's axes" % where)
    skipped[1] += compared
    return worst


# --at SLEW,LOAD: each arc's change at one operating point, by port and kind: a clock or related-pin transition of
# SLEW ps, and a load of LOAD fF on an output (the constrained pin's transition is SLEW too on a setup or hold arc)
def change_at(old, new, check, at):
    slew, load = at
    point = (None if old["axes"][0] is None else slew, load if check in ("early", "late") or
             check.endswith("_transition") else slew)
    values = []
    for arc in (old, new):
        if not inside(arc["axes"], point[0], point[1]):
            return None
        values.append(abstract.lookup(arc["axes"], arc["table"], point[0] if point[0] is not None else 0.0, point[1]))
    return values[1] - values[0]


def compare(corner, reference, handoff, report, shown, common=False, at=None):
    paths = [os.path.join(folder, "pdnp_%s.lib" % corner) for folder in (reference, handoff)]
    old, new = (abstract.liberty_arcs(abstract.read_liberty(path), path) for path in paths)
    if not old or not new:
        raise abstract.Failure("%s: a view holds no arc" % corner)
    misses = []
    for key in sorted(set(old) - set(new)):
        misses.append("%s arc of %s %s is in the reference view only" % key)
    for key in sorted(set(new) - set(old)):
        misses.append("%s arc of %s %s is in the new view only" % key)
    changes = []
    skipped = [0, 0]
    for key in sorted(set(old) & set(new)):
        if old[key]["related"] != new[key]["related"]:
            misses.append("%s arc of %s %s is related to %s, in the reference to %s"
                          % (key + (new[key]["related"], old[key]["related"])))
            continue
        where = "%s %s %s at %s" % (key + (corner,))
        if common:
            change, point = common_change(old[key], new[key], where, skipped)
        else:
            change, point = largest_change(old[key], new[key], where)
        changes.append((abs(change), change, key, point))
    for line in misses:
        print("FAIL %s at %s" % (line, corner))
    moved = [entry for entry in changes if entry[0] > report]
    if common:
        print("CHECK %s: %d arcs in both views, %d within %.2f ps at every point of either table inside the other's "
              "axes (%d points compared by interpolation, %d outside the other table's axes left out), %d beyond"
              % (corner, len(changes), len(changes) - len(moved), report, skipped[1], skipped[0], len(moved)))
    else:
        print("CHECK %s: %d arcs in both views, %d within %.2f ps at every point of the reference table, %d beyond"
              % (corner, len(changes), len(changes) - len(moved), report, len(moved)))
    # by port and kind of arc, so that a bus reads as one line
    groups = {}
    for size, change, (check, pin, edge), point in changes:
        group = groups.setdefault((abstract.split_bit(pin)[0], check), [0, 0, None, None])
        group[0] += 1
        if size > report:
            group[1] += 1
            group[2] = change if group[2] is None else min(group[2], change)
            group[3] = change if group[3] is None else max(group[3], change)
    for (port, check), (arcs, beyond, lowest, highest) in sorted(groups.items()):
        if beyond:
            print("GROUP %s %s %s: %d of %d arcs beyond %.2f ps, from %+.2f to %+.2f ps"
                  % (corner, check, port, beyond, arcs, report, lowest, highest))
    if at:
        points = {}
        for size, change, (check, pin, edge), point in changes:
            value = change_at(old[(check, pin, edge)], new[(check, pin, edge)], check, at)
            group = points.setdefault((abstract.split_bit(pin)[0], check), [])
            group.append(value)
        for (port, check), values in sorted(points.items()):
            known = [value for value in values if value is not None]
            if len(known) != len(values):
                print("AT %s %s %s: %d of %d arcs do not reach %g ps, %g fF in both views"
                      % (corner, check, port, len(values) - len(known), len(values), at[0], at[1]))
            if known:
                print("AT %s %s %s: %d arcs, from %+.2f to %+.2f ps at %g ps, %g fF"
                      % (corner, check, port, len(known), min(known), max(known), at[0], at[1]))
    for size, change, (check, pin, edge), (first, second, before, after) in sorted(moved, reverse=True)[:shown]:
        print("CHANGE %s %s %s %s: %+.2f ps at (%s, %g), %.2f to %.2f ps"
              % (corner, check, pin, edge, change, "-" if first is None else "%g" % first, second, before, after))
    lower = corner.lower()
    print("FIGURE view_arcs_%s %d" % (lower, len(changes)))
    print("FIGURE view_arcs_changed_%s %d" % (lower, len(moved)))
    print("FIGURE view_arc_largest_change_%s_ps %.2f" % (lower, max((entry[0] for entry in changes), default=0.0)))
    print("FIGURE view_arc_mismatches_%s %d" % (lower, len(misses)))
    return bool(misses)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="hand-off folder of the earlier release")
    parser.add_argument("--handoff", required=True, help="hand-off folder of the new release")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--report", type=float, default=0.5, help="list arcs that moved by more than this, in ps")
    parser.add_argument("--shown", type=int, default=10, help="the largest changes listed arc by arc")
    parser.add_argument("--at", default=None, help="SLEW,LOAD: also each arc's change at that point (ps, fF)")
    parser.add_argument("--common", action="store_true",
                        help="tables with other axes: compare at the points of each table inside the other's axes")
    args = parser.parse_args()
    failed = False
    for folder in (args.reference, args.handoff):
        if not os.path.isdir(folder):
            print("FAIL the hand-off folder %s is missing" % folder)
            return 1
    try:
        for corner in args.corners:
            failed |= compare(corner, args.reference, args.handoff, args.report, args.shown, args.common,
                              [float(value) for value in args.at.split(",")] if args.at else None)
    except abstract.Failure as failure:
        print("FAIL %s" % failure)
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
