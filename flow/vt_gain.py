#!/usr/bin/env python3
"""Expected power gain of threshold swaps, from the power of a sign-off run and the kit's Liberty.

Each cell's internal energy is the mean over the table points of every rise_power, fall_power and power table of its
internal_power groups, and its leakage the mean of its leakage_power values (or cell_leakage_power). A swap of an
instance from cell A to its threshold twin B then gains

    internal_w * (1 - internal(B) / internal(A)) + leakage_w * (1 - leakage(B) / leakage(A))

with the instance's internal and leakage power of instances.tsv. Switching power is taken as unchanged, although the
twins' pin capacitances differ a little. The swaps are lines "instance new_cell"; # starts a comment.

The ceiling swaps every SLVT and every LVT standard cell that is not a clock-tree cell (a driver of a net that the DEF
marks USE CLOCK): one step (SLVT to LVT, LVT to RVT) and all to RVT. A cell or twin that the Liberty does not hold
fails, as does a swap that is no threshold twin, names an instance twice, an unknown instance or a clock-tree cell.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_files  # noqa: E402
from power_files import Failure  # noqa: E402

ORDER = ("SLVT", "LVT", "RVT")


def ratios(liberty, old, new):
    """(internal, leakage) of new over old."""
    for cell in (old, new):
        if cell not in liberty:
            raise Failure("no Liberty names %s" % cell)
    if liberty[old]["unit"] != liberty[new]["unit"]:
        raise Failure("%s and %s state leakage in %s and %s" % (old, new, liberty[old]["unit"], liberty[new]["unit"]))
    result = []
    for key in ("internal", "leakage"):
        before, after = liberty[old][key], liberty[new][key]
        if before is None and after is None:
            result.append(1.0)  # neither states any, so the swap changes nothing
        elif before is None or after is None or before == 0:
            raise Failure("%s states %s %s, %s states %s: no ratio" % (old, key, before, new, after))
        else:
            result.append(after / before)
    return tuple(result)


class Gains:
    def __init__(self):
        self.rows = {}

    def add(self, name, row, internal_ratio, leakage_ratio):
        entry = self.rows.setdefault(name, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += row["internal_w"] * 1e3
        entry[2] += row["leakage_w"] * 1e3
        entry[3] += row["internal_w"] * 1e3 * (1 - internal_ratio)
        entry[4] += row["leakage_w"] * 1e3 * (1 - leakage_ratio)

    def lines(self, title, names):
        out = ["%-14s %7s %10s %10s %14s %14s %10s" % (title, "cells", "internal", "leakage", "gain internal",
                                                        "gain leakage", "gain")]
        for name in names:
            if name in self.rows:
                cells, internal, leakage, gain_internal, gain_leakage = self.rows[name]
                out.append("%-14s %7d %10.4f %10.4f %14.4f %14.4f %10.4f"
                           % (name, cells, internal, leakage, gain_internal, gain_leakage, gain_internal + gain_leakage))
        return out

    def gain(self, names):
        return sum(self.rows[name][3] + self.rows[name][4] for name in names if name in self.rows)


def read_swaps(path, rows):
    swaps = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) not in (2, 3):
                raise Failure("%s:%d: not 'instance new_cell [old_cell]': %r" % (path, number, line.strip()))
            instance, cell = words[:2]
            if instance not in rows:
                raise Failure("%s:%d: %s is not in instances.tsv" % (path, number, instance))
            if len(words) == 3 and rows[instance]["cell"] != words[2]:
                raise Failure("%s:%d: %s is a %s in instances.tsv, not a %s"
                              % (path, number, instance, rows[instance]["cell"], words[2]))
            if instance in swaps:
                raise Failure("%s:%d: %s is swapped twice" % (path, number, instance))
            swaps[instance] = (cell, number)
    if not swaps:
        raise Failure("%s lists no swap" % path)
    return swaps


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that the run signed off, for the clock tree")
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell LEFs and the memories' LEFs")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty files of the run's corner")
    parser.add_argument("--swaps", help="lines 'instance new_cell', optionally with the old cell after them")
    arguments = parser.parse_args()

    rows = power_files.read_instances(arguments.instances)
    masters = power_files.read_lef(arguments.lef)
    components, nets = power_files.read_def(arguments.def_file)
    if rows.keys() != components.keys():
        raise Failure("the DEF and instances.tsv name different instances (%d and %d)" % (len(components), len(rows)))
    clock_tree = power_files.clock_drivers(components, nets, masters)
    liberty = power_files.read_liberty(arguments.liberty)

    print("VT GAIN instances %s, layout %s, %d Liberty files from %s"
          % (arguments.instances, arguments.def_file, len(arguments.liberty), os.path.dirname(arguments.liberty[0])))
    print("mW; internal and leakage are the swapped cells' power before the swap")
    print()

    if arguments.swaps:
        swaps = read_swaps(arguments.swaps, rows)
        gains = Gains()
        for instance, (cell, number) in sorted(swaps.items()):
            old = rows[instance]["cell"]
            old_vt, old_base = power_files.threshold(old)
            new_vt, new_base = power_files.threshold(cell)
            where = "%s:%d" % (arguments.swaps, number)
            if cell not in liberty:
                raise Failure("%s: no Liberty names %s, the new cell of %s" % (where, cell, instance))
            if old_vt is None or new_vt is None or old_base != new_base or old_vt == new_vt:
                raise Failure("%s: %s to %s is no threshold swap of %s" % (where, old, cell, instance))
            if instance in clock_tree:
                raise Failure("%s: %s is a clock-tree cell (it drives %s)" % (where, instance, clock_tree[instance]))
            try:
                internal_ratio, leakage_ratio = ratios(liberty, old, cell)
            except Failure as failure:
                raise Failure("%s: %s" % (where, failure))
            gains.add("%s->%s" % (old_vt, new_vt), rows[instance], internal_ratio, leakage_ratio)
        names = sorted(gains.rows, key=lambda name: [ORDER.index(vt) for vt in name.split("->")])
        print("SWAPS %s: %d instances" % (arguments.swaps, len(swaps)))
        print("\n".join(gains.lines("swap class", names)))
        print("GAIN %.4f mW from the swaps" % gains.gain(names))
        print()

    ceiling = Gains()
    left = {"clock tree": 0, "RVT": 0}
    for instance, row in sorted(rows.items()):
        cell = row["cell"]
        kind = masters.get(cell, {}).get("class")
        if kind is None:
            raise Failure("no LEF names %s, the master of %s" % (cell, instance))
        if not kind.startswith("CORE") or kind.startswith(power_files.PHYSICAL):
            continue
        vt = power_files.threshold(cell)[0]
        if vt is None:
            raise Failure("%s (%s) is a standard cell of no known threshold" % (instance, cell))
        if instance in clock_tree:
            left["clock tree"] += 1
            continue
        if vt == "RVT":
            left["RVT"] += 1
            continue
        targets = ("LVT", "RVT") if vt == "SLVT" else ("RVT",)
        for target in targets:
            try:
                internal_ratio, leakage_ratio = ratios(liberty, cell, power_files.twin(cell, target))
            except Failure as failure:
                raise Failure("%s: %s" % (instance, failure))
            ceiling.add("%s->%s" % (vt, target), row, internal_ratio, leakage_ratio)
    print("CEILING every SLVT and LVT standard cell but the clock tree's (%d clock-tree cells and %d RVT cells left as "
          "they are)"
          % (left["clock tree"], left["RVT"]))
    print("\n".join(ceiling.lines("swap class", ("SLVT->LVT", "SLVT->RVT", "LVT->RVT"))))
    print("CEILING one step (SLVT->LVT, LVT->RVT): %.4f mW" % ceiling.gain(("SLVT->LVT", "LVT->RVT")))
    print("CEILING all to RVT (SLVT->RVT, LVT->RVT): %.4f mW" % ceiling.gain(("SLVT->RVT", "LVT->RVT")))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print("FAIL %s" % failure)
        sys.exit(1)
