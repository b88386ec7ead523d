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


def compare(corner, reference, handoff, report, shown):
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
    for key in sorted(set(old) & set(new)):
        if old[key]["related"] != new[key]["related"]:
            misses.append("%s arc of %s %s is related to %s, in the reference to %s"
                          % (key + (new[key]["related"], old[key]["related"])))
            continue
        where = "%s %s %s at %s" % (key + (corner,))
        change, point = largest_change(old[key], new[key], where)
        changes.append((abs(change), change, key, point))
    for line in misses:
        print("FAIL %s at %s" % (line, corner))
    moved = [entry for entry in changes if entry[0] > report]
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
    args = parser.parse_args()
    failed = False
    for folder in (args.reference, args.handoff):
        if not os.path.isdir(folder):
            print("FAIL the hand-off folder %s is missing" % folder)
            return 1
    try:
        for corner in args.corners:
            failed |= compare(corner, args.reference, args.handoff, args.report, args.shown)
    except abstract.Failure as failure:
        print("FAIL %s" % failure)
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
