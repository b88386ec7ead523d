#!/usr/bin/env python3
"""SLVT share of the placed cells, and starting utilization and aspect ratio of the core."""

import argparse
import os
import re
import sys

SLVT_SHARE = 0.35
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.3
ASPECT_TOLERANCE = 0.01

# cells that carry no logic
PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")


class Failure(Exception):
    pass


def read_lef(paths):
    sites = {}
    masters = {}
    for path in paths:
        with open(path) as lef:
            kind = name = None
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] in ("SITE", "MACRO") and len(words) == 2 and kind is None:
                    kind, name = words
                    if kind == "MACRO":
                        masters[name] = {"class": None, "size": None}
                elif kind is not None and words == ["END", name]:
                    if kind == "MACRO" and (masters[name]["class"] is None or masters[name]["size"] is None):
                        raise Failure("%s: macro %s has no CLASS or SIZE" % (path, name))
                    kind = name = None
                elif kind is not None and words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                    size = (float(words[1]), float(words[3]))
                    if kind == "SITE":
                        sites[name] = size
                    elif masters[name]["size"] is None:
                        masters[name]["size"] = size
                elif kind == "MACRO" and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(words[1:])
    if not masters:
        raise Failure("no MACRO in %s" % " ".join(paths))
    return sites, masters


def read_def(path, sites):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Failure("%s has no UNITS line" % path)
    dbu = float(units.group(1))

    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        match = re.fullmatch(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", line)
        if not match or match.group(1) not in sites:
            raise Failure("%s: unparsed line '%s'" % (path, line))
        site, x, y, count, step = match.groups()
        height = sites[site][1]
        rows.append((int(x) / dbu, int(y) / dbu, (int(x) + int(count) * int(step)) / dbu, int(y) / dbu + height))
    if not rows:
        raise Failure("%s has no rows" % path)
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))

    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure("%s has no COMPONENTS section" % path)
    components = []
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Failure("%s: unparsed component '%s'" % (path, " ".join(words)))
        placed = any(word in ("PLACED", "FIXED", "FIRM", "COVER") for word in words)
        components.append((words[1], words[2], placed))
    if len(components) != int(section.group(1)):
        raise Failure("%s lists %d components, not the %s that it declares" % (path, len(components), section.group(1)))
    return core, components


def master_of(name, master, masters):
    if master not in masters:
        raise Failure("no LEF for %s of %s" % (master, name))
    return masters[master]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the scan-inserted netlist before placement")
    parser.add_argument("--placed", required=True, help="DEF of the latest placed stage")
    parser.add_argument("--aspect", type=float, default=float(os.environ.get("CHECK_ASPECT", ASPECT)),
                        help="width to height of the core (default: CHECK_ASPECT or %.1f)" % ASPECT)
    parser.add_argument("lef", nargs="+")
    arguments = parser.parse_args()

    sites, masters = read_lef(arguments.lef)
    failures = []

    # SLVT share of the placed cells
    _, components = read_def(arguments.placed, sites)
    cells = slvt = 0
    for name, master, placed in components:
        info = master_of(name, master, masters)
        if not info["class"].startswith("CORE") or info["class"].startswith(PHYSICAL):
            continue
        if not placed:
            raise Failure("%s: %s is not placed" % (arguments.placed, name))
        cells += 1
        slvt += master.endswith("_SL")
    if not cells:
        raise Failure("%s holds no standard cell" % arguments.placed)
    share = slvt / cells
    print("CHECK %s: %d of %d cells in SLVT" % (arguments.placed, slvt, cells))
    print("FIGURE slvt_share %.3f" % share)
    if share > SLVT_SHARE:
        failures.append("SLVT share %.3f, limit %.2f" % (share, SLVT_SHARE))

    # starting utilization and aspect ratio of the core
    core, components = read_def(arguments.start, sites)
    area = 0.0
    for name, master, _ in components:
        info = master_of(name, master, masters)
        if info["class"].startswith(PHYSICAL):
            continue
        area += info["size"][0] * info["size"][1]
    width, height = core[2] - core[0], core[3] - core[1]
    utilization = area / (width * height)
    aspect = width / height
    print("CHECK %s: %.1f um2 of cells and macros in a %.2f x %.2f um core" % (arguments.start, area, width, height))
    print("FIGURE start_utilization %.4f" % utilization)
    print("FIGURE aspect_ratio %.3f" % aspect)
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append("starting utilization %.4f, target %.2f within %.2f" % (utilization, UTILIZATION, UTILIZATION_TOLERANCE))
    if abs(aspect - arguments.aspect) > ASPECT_TOLERANCE:
        failures.append("aspect ratio %.3f, target %.1f within %.2f" % (aspect, arguments.aspect, ASPECT_TOLERANCE))

    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError) as error:
        print("FAIL %s" % error)
        sys.exit(1)
