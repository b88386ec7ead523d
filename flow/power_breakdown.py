#!/usr/bin/env python3
"""Break the power of a sign-off run down by unit, by group of cells, by threshold and by kind, in mW.

The sign-off's power check writes each instance's internal, switching and leakage power to power/instances.tsv and
its totals by group to report.json. This script finds the groups again from the final DEF and the kit's views, and
fails unless it reproduces every figure of report.json within 0.01 mW:

- memories: macros (LEF class BLOCK), with the figure that power.macro_mw of the limits file adds to each instance;
- clock tree: cells that drive a net which the DEF marks USE CLOCK, clock gates among them;
- registers: the other cells with an ff or latch group in their Liberty, which the timer takes as registers;
- logic: the rest, ties, fill and taps included.

A unit is the top-level instance that holds a cell; cells at the top level, which the flat synthesis left without a
unit's name, count as top.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_files  # noqa: E402
from power_files import Failure  # noqa: E402

TOLERANCE_MW = 0.01
GROUPS = ("memories", "registers", "logic", "clock tree")
# the figure of report.json that each group must reproduce
GROUP_FIGURES = {"memories": "macro_power_mw", "registers": "sequential_power_mw", "logic": "combinational_power_mw",
                 "clock tree": "clock_power_mw"}
KIND_FIGURES = {"internal": "internal_power_mw", "switching": "switching_power_mw", "leakage": "leakage_power_mw"}
FIGURES = ("power_mw",) + tuple(KIND_FIGURES.values()) + tuple(GROUP_FIGURES.values())


def classify(rows, components, masters, liberty, nets):
    """{instance: group}, and the clock nets that each clock-tree cell drives."""
    if rows.keys() != components.keys():
        only_tsv = sorted(rows.keys() - components.keys())
        only_def = sorted(components.keys() - rows.keys())
        raise Failure("the DEF and instances.tsv name different instances: %d only in the table (%s), %d only in the "
                      "DEF (%s)" % (len(only_tsv), ", ".join(only_tsv[:3]), len(only_def), ", ".join(only_def[:3])))
    drivers = power_files.clock_drivers(components, nets, masters)
    groups = {}
    for instance, row in rows.items():
        master = components[instance]
        if master != row["cell"]:
            raise Failure("%s is a %s in the DEF and a %s in instances.tsv" % (instance, master, row["cell"]))
        if master not in masters:
            raise Failure("no LEF names %s, the master of %s" % (master, instance))
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            groups[instance] = "memories"
        elif instance in drivers:
            groups[instance] = "clock tree"
        elif kind.startswith(power_files.PHYSICAL):
            groups[instance] = "logic"
        elif master not in liberty:
            raise Failure("no Liberty names %s, the master of %s" % (master, instance))
        elif liberty[master]["sequential"]:
            groups[instance] = "registers"
        else:
            groups[instance] = "logic"
    return groups, drivers


class Table:
    """Sums by key: cells, internal, switching, leakage and stated memory power, all in mW."""

    PARTS = ("internal", "switching", "leakage", "stated")

    def __init__(self):
        self.sums = {}

    def add(self, key, row, stated_mw, counted):
        entry = self.sums.setdefault(key, dict({"cells": 0}, **{part: 0.0 for part in self.PARTS}))
        entry["cells"] += counted
        for kind in power_files.KINDS:
            entry[kind] += row[kind + "_w"] * 1e3
        entry["stated"] += stated_mw

    def total(self, key):
        return sum(self.sums[key][part] for part in self.PARTS)

    @classmethod
    def row(cls, key, entry):
        values = [entry[part] for part in cls.PARTS]
        return "%-12s %8d" % (key, entry["cells"]) + "".join(" %10.3f" % value for value in values + [sum(values)])

    def lines(self, title, keys):
        out = ["%-12s %8s %10s %10s %10s %10s %10s" % (title, "cells", "internal", "switching", "leakage", "memory", "total")]
        whole = dict({"cells": 0}, **{part: 0.0 for part in self.PARTS})
        for key in keys:
            if key in self.sums:
                out.append(self.row(key, self.sums[key]))
                for name in whole:
                    whole[name] += self.sums[key][name]
        out.append(self.row("all", whole))
        return out


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF that the run signed off")
    parser.add_argument("--limits", required=True, help="the limits file of the run, for power.macro_mw")
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell LEFs and the memories' LEFs")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty files of the run's corner")
    arguments = parser.parse_args()

    figures = power_files.read_figures(arguments.report, FIGURES)
    rows = power_files.read_instances(arguments.instances)
    stated = power_files.read_stated(arguments.limits)
    masters = power_files.read_lef(arguments.lef)
    liberty = power_files.read_liberty(arguments.liberty, tables=False)
    components, nets = power_files.read_def(arguments.def_file)
    groups, drivers = classify(rows, components, masters, liberty, nets)

    memories = [instance for instance, group in groups.items() if group == "memories"]
    for macro in stated:
        if not any(rows[instance]["cell"] == macro for instance in memories):
            raise Failure("%s: power.macro_mw names %s, which is no memory of the layout" % (arguments.limits, macro))

    by_group, by_unit, by_vt = Table(), Table(), Table()
    physical = 0
    for instance, row in rows.items():
        group = groups[instance]
        stated_mw = stated.get(row["cell"], 0.0) if group == "memories" else 0.0
        kind = masters[row["cell"]]["class"]
        counted = 0 if kind.startswith(power_files.PHYSICAL) else 1
        physical += 1 - counted
        vt = "memories" if group == "memories" else power_files.threshold(row["cell"])[0]
        if vt is None:
            raise Failure("%s (%s) is neither a memory nor an ASAP7 standard cell of a known threshold"
                          % (instance, row["cell"]))
        by_group.add(group, row, stated_mw, counted)
        by_unit.add(power_files.unit_of(instance), row, stated_mw, counted)
        by_vt.add(vt, row, stated_mw, counted)

    print("POWER %s, instances %s" % (arguments.report, arguments.instances))
    print("layout %s, memory figures of %s: %s" % (arguments.def_file, arguments.limits, ", ".join(
        "%s %g mW" % item for item in sorted(stated.items())) or "none"))
    print("cells: standard cells and memories; %d fill and tap cells are left out of the counts, not of the sums"
          % physical)
    print("memory: the figure that power.macro_mw adds to each memory instance")
    print()
    kinds = {kind: sum(row[kind + "_w"] for row in rows.values()) * 1e3 for kind in power_files.KINDS}
    kinds["memory"] = sum(entry["stated"] for entry in by_group.sums.values())
    print("%-12s %10s" % ("kind", "mW"))
    for kind, value in kinds.items():
        print("%-12s %10.3f" % (kind, value))
    print("%-12s %10.3f" % ("all", sum(kinds.values())))
    print()
    print("\n".join(by_group.lines("group", GROUPS)))
    print()
    units = sorted(by_unit.sums, key=lambda unit: (unit == "top", unit))
    print("\n".join(by_unit.lines("unit", units)))
    print()
    print("\n".join(by_vt.lines("threshold", ("SLVT", "LVT", "RVT", "memories"))))
    print()
    clock_gates = sorted(instance for instance in drivers if liberty.get(rows[instance]["cell"], {}).get("clock_gate"))
    print("clock tree: %d cells drive %d clock nets, %d of them clock gates (%s)"
          % (len(drivers), len(set(drivers.values())), len(clock_gates), ", ".join(clock_gates) or "none"))
    print()

    # every figure of the run, found again
    found = {"power_mw": sum(kinds.values())}
    found.update({figure: kinds[kind] for kind, figure in KIND_FIGURES.items()})
    found.update({figure: by_group.total(group) if group in by_group.sums else 0.0
                  for group, figure in GROUP_FIGURES.items()})
    misses = []
    for figure in FIGURES:
        difference = found[figure] - figures[figure]
        print("CHECK %-24s report %9.4f mW, found %9.4f mW, difference %+.4f mW"
              % (figure, figures[figure], found[figure], difference))
        if abs(difference) > TOLERANCE_MW:
            misses.append("%s: found %.4f mW, the report gives %.4f mW" % (figure, found[figure], figures[figure]))
    for miss in misses:
        print("FAIL %s, more than %g mW apart" % (miss, TOLERANCE_MW))
    if misses:
        return 1
    print("PASS every power figure of %s found again within %g mW" % (arguments.report, TOLERANCE_MW))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print("FAIL %s" % failure)
        sys.exit(1)
