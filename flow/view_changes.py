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
# --extrapolate (with --common): the points left out are compared too, each value read from the other table by
# linear extrapolation from its two outermost points on each axis that the point lies beyond, as a timer reads a
# table beyond its axes; they are counted with their largest distance beyond the other table's axes and reported on
# their own lines, so that the interpolated comparison reads as without the option. A point further than
# --within (ps or fF) beyond the other table's axes is too far to extrapolate, and fails
def extrapolation_position(axis, value):
    if axis is None or len(axis) == 1:
        return 0, 0.0, 0.0
    if value < axis[0]:
        index, beyond = 0, axis[0] - value
    elif value > axis[-1]:
        index, beyond = len(axis) - 2, value - axis[-1]
    else:
        index, fraction = abstract.axis_position(axis, value)
        return index, fraction, 0.0
    return index, (value - axis[index]) / (axis[index + 1] - axis[index]), beyond


def extrapolate(axes, table, first, second):
    (row, down, beyond_first) = extrapolation_position(axes[0], first if first is not None else 0.0)
    (column, across, beyond_second) = extrapolation_position(axes[1], second)
    value = 0.0
    for row_step, row_weight in ((0, 1 - down), (1, down)):
        for column_step, column_weight in ((0, 1 - across), (1, across)):
            if row_weight and column_weight:
                value += row_weight * column_weight * table[row + row_step][column + column_step]
    return value, max(beyond_first, beyond_second)


def common_change(old, new, where, skipped, outside=None):
    worst, compared = (0.0, None), 0
    for one, other, sign in ((old, new, 1.0), (new, old, -1.0)):
        for first, second, value in table_points(one["axes"], one["table"]):
            if not inside(other["axes"], first, second):
                skipped[0] += 1
                if outside is not None:
                    read, beyond = extrapolate(other["axes"], other["table"], first, second)
                    change = sign * (read - value)
                    outside["points"] += 1
                    outside["beyond"] = max(outside["beyond"], beyond)
                    if beyond > outside["within"]:
                        outside["far"] += 1
                    if abs(change) > abs(outside["worst"][0]):
                        before, after = (value, value + change) if sign > 0 else (value - change, value)
                        outside["worst"] = (change, (first, second, before, after))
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


def compare(corner, reference, handoff, report, shown, common=False, at=None, extra=None):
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
    outside = {"points": 0, "beyond": 0.0, "arcs": [], "far": 0, "within": extra} if extra is not None else None
    for key in sorted(set(old) & set(new)):
        if old[key]["related"] != new[key]["related"]:
            misses.append("%s arc of %s %s is related to %s, in the reference to %s"
                          % (key + (new[key]["related"], old[key]["related"])))
            continue
        where = "%s %s %s at %s" % (key + (corner,))
        if common:
            if outside is not None:
                outside["worst"] = (0.0, None)
            change, point = common_change(old[key], new[key], where, skipped, outside)
            if outside is not None and outside["worst"][1] is not None:
                outside["arcs"].append((abs(outside["worst"][0]) - abs(change), outside["worst"][0], change, key,
                                        outside["worst"][1]))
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
    if outside is not None and outside["far"]:
        misses.append("%d points lie more than %g beyond the other table's axes (at most %.3f), too far to extrapolate"
                      % (outside["far"], outside["within"], outside["beyond"]))
        print("FAIL %s at %s" % (misses[-1], corner))
    if outside is not None:
        larger = [entry for entry in outside["arcs"] if entry[0] > report]
        largest = max((abs(entry[1]) for entry in outside["arcs"]), default=0.0)
        print("EXTRAPOLATED %s: %d points outside the other table's axes, at most %.3f beyond them, compared by linear "
              "extrapolation on %d arcs; largest change there %.2f ps; %d arcs moved there by more than %.2f ps beyond "
              "their largest change inside" % (corner, outside["points"], outside["beyond"], len(outside["arcs"]),
                                               largest, len(larger), report))
        for excess, change, inner, (check, pin, edge), (first, second, before, after) in sorted(larger,
                                                                                                 reverse=True)[:shown]:
            print("EXTRAPOLATED %s %s %s %s: %+.2f ps at (%s, %g), %.2f to %.2f ps, against %+.2f ps inside"
                  % (corner, check, pin, edge, change, "-" if first is None else "%g" % first, second, before, after,
                     inner))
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
    if outside is not None:
        print("FIGURE view_points_extrapolated_%s %d" % (lower, outside["points"]))
        print("FIGURE view_arc_largest_extrapolated_change_%s_ps %.2f"
              % (lower, max((abs(entry[1]) for entry in outside["arcs"]), default=0.0)))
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
    parser.add_argument("--extrapolate", action="store_true",
                        help="with --common: compare the points left out too, by linear extrapolation")
    parser.add_argument("--within", type=float, default=10.0,
                        help="with --extrapolate: the farthest a point may lie beyond the other table's axes (ps, fF)")
    args = parser.parse_args()
    if args.extrapolate and not args.common:
        print("FAIL --extrapolate needs --common")
        return 1
    failed = False
    for folder in (args.reference, args.handoff):
        if not os.path.isdir(folder):
            print("FAIL the hand-off folder %s is missing" % folder)
            return 1
    try:
        for corner in args.corners:
            failed |= compare(corner, args.reference, args.handoff, args.report, args.shown, args.common,
                              [float(value) for value in args.at.split(",")] if args.at else None,
                              args.within if args.extrapolate else None)
    except abstract.Failure as failure:
        print("FAIL %s" % failure)
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
