#!/usr/bin/env python3
"""Holds a layout's die and signal pins to those of a reference layout (release 1.2).

The check fails unless both DEFs have the same die area and units, the same signal pins, and each pin has the
same layer, shape, location and orientation in both. Supply pins are left out.
"""
import argparse
import re
import sys


class Failure(Exception):
    pass


def read_layout(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure("%s: %s" % (path, error.strerror))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*) ;", text, re.M)
    if not units or not die:
        raise Failure("%s: no UNITS or DIEAREA" % path)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise Failure("%s: no PINS section" % path)
    pins = {}
    for block in re.split(r"\n    - ", "\n" + section.group(2))[1:]:
        name = block.split()[0]
        if "+ SPECIAL" in block or "USE POWER" in block or "USE GROUND" in block:
            continue
        layer = re.search(r"\+ LAYER (\S+) (\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))", block)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not layer or not placed:
            raise Failure("%s: pin %s has no layer shape or location" % (path, name))
        if name in pins:
            raise Failure("%s: pin %s has more than one shape" % (path, name))
        pins[name] = (layer.group(1), layer.group(2), int(placed.group(1)), int(placed.group(2)), placed.group(3))
    if not pins:
        raise Failure("%s: no signal pin" % path)
    return units.group(1), die.group(1), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="DEF of the layout under check")
    parser.add_argument("--reference", required=True, help="DEF of the reference layout")
    arguments = parser.parse_args()
    try:
        units, die, pins = read_layout(arguments.layout)
        reference_units, reference_die, reference_pins = read_layout(arguments.reference)
    except Failure as failure:
        print("FAIL %s" % failure)
        return 1
    failures = []
    if units != reference_units or die != reference_die:
        failures.append("die %s at %s units, in the reference %s at %s" % (die, units, reference_die, reference_units))
    for name in sorted(set(pins) | set(reference_pins)):
        if name not in pins:
            failures.append("pin %s is missing" % name)
        elif name not in reference_pins:
            failures.append("pin %s is not in the reference" % name)
        elif pins[name] != reference_pins[name]:
            layer, shape, x, y, orientation = pins[name]
            failures.append("pin %s at %d %d %s on %s %s, in the reference at %d %d %s on %s %s"
                            % ((name, x, y, orientation, layer, shape) + tuple(reference_pins[name][2:]) + tuple(reference_pins[name][:2])))
    for line in failures:
        print("FAIL %s" % line)
    if failures:
        print("FAIL %d of %d signal pins or the die differ from the reference" % (len(failures), len(reference_pins)))
        return 1
    print("PASS die and %d signal pins at the reference's sites" % len(pins))
    return 0


if __name__ == "__main__":
    sys.exit(main())
