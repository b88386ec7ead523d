#!/usr/bin/env python3
"""The grade's power over its window against release 1.2's, by kind, group, threshold and unit.

Both inputs are breakdowns written by flow/power_breakdown.py from a sign-off run (make pr-breakdown-final and
make sg-breakdown). Each row gives 1.2's figure, that figure with its internal and switching power scaled by the
ratio of the clk_sym frequencies (what 1.2's activity would draw at the grade's period; leakage and the memories'
stated figures unscaled), the grade's figure and the grade's change against the scaled one. Every table of either
file must be found and read, and each table's rows must add up to its 'all' row; anything else fails.
"""
import argparse
import sys

TABLES = ("kind", "group", "unit", "threshold")


def fail(text):
    print("FAIL %s" % text)
    sys.exit(1)


def read(path):
    tables, current = {}, None
    for line in open(path):
        fields = line.split()
        if not fields:
            current = None
            continue
        if fields[0] in TABLES and current is None:
            current = tables.setdefault(fields[0], {"columns": fields[1:], "rows": {}})
            continue
        if current is None:
            continue
        count = len(current["columns"])
        if len(fields) <= count:
            fail("%s: fewer values than the table's %d columns: %r" % (path, count, line))
        try:
            values = [float(value) for value in fields[-count:]]
        except ValueError:
            fail("%s: unread line in a table: %r" % (path, line))
        # a row's name may have spaces ('clock tree')
        current["rows"][" ".join(fields[:-count])] = dict(zip(current["columns"], values))
    for name in TABLES:
        if name not in tables or "all" not in tables[name]["rows"]:
            fail("%s: no %s table with an 'all' row" % (path, name))
        table = tables[name]
        column = "mW" if name == "kind" else "total"
        parts = sum(row[column] for key, row in table["rows"].items() if key != "all")
        whole = table["rows"]["all"][column] if name != "kind" else table["rows"]["all"]["mW"]
        if abs(parts - whole) > 0.01:
            fail("%s: the %s table's rows add up to %.3f mW, its 'all' row says %.3f" % (path, name, parts, whole))
    return tables


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="release 1.2's breakdown")
    parser.add_argument("--grade", required=True, help="the grade's breakdown")
    parser.add_argument("--reference-period", type=float, required=True)
    parser.add_argument("--grade-period", type=float, required=True)
    parser.add_argument("--name", default="grade", help="the level's name in the tables")
    args = parser.parse_args()
    old, new = read(args.reference), read(args.grade)
    scale = args.reference_period / args.grade_period
    print("power over each run's window at SS: release 1.2 (%s) against the %s (%s)" % (args.reference, args.name, args.grade))
    print("scaled: 1.2's internal and switching power times %.4f (clk_sym %.3f ns against %.3f ns); leakage and "
          "memory figures unscaled" % (scale, args.reference_period, args.grade_period))
    for name in TABLES:
        rows_old, rows_new = old[name]["rows"], new[name]["rows"]
        if set(rows_old) != set(rows_new):
            fail("the %s tables have other rows: %s against %s" % (name, sorted(rows_old), sorted(rows_new)))
        print()
        if name == "kind":
            print("%-12s %9s %9s %9s %9s" % (name, "1.2", "scaled", args.name, "change"))
            for key in rows_old:
                before = rows_old[key]["mW"]
                scaled = before * (scale if key in ("internal", "switching") else 1.0)
                if key == "all":
                    scaled = sum(rows_old[part]["mW"] * (scale if part in ("internal", "switching") else 1.0)
                                 for part in rows_old if part != "all")
                after = rows_new[key]["mW"]
                print("%-12s %9.3f %9.3f %9.3f %+9.3f" % (key, before, scaled, after, after - scaled))
            continue
        print("%-12s %7s %7s %9s %9s %9s %9s %9s %9s" % (name, "cells", "cells", "1.2", "scaled", args.name, "change",
                                                         "leak 1.2", "leak"))
        for key in rows_old:
            a, b = rows_old[key], rows_new[key]
            scaled = (a["internal"] + a["switching"]) * scale + a["leakage"] + a["memory"]
            print("%-12s %7d %7d %9.3f %9.3f %9.3f %+9.3f %9.3f %9.3f" % (
                key, a["cells"], b["cells"], a["total"], scaled, b["total"], b["total"] - scaled, a["leakage"],
                b["leakage"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
