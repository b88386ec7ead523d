#!/usr/bin/env python3
"""Holds each wr_out[i] of the derivative under wr_in[i], so that the bus of a stacked pair drops straight down.

wr_in[i] must lie on the north edge and wr_out[i] on the south edge, both on the bus's pin layer, with the centres
of the two pins at most one routing track of that layer apart in x. The pitch is read from the technology LEF.
"""
import argparse
import re
import sys


class Failure(Exception):
    pass


def layer_pitch(path, layer):
    text = open(path).read()
    body = re.search(r"^LAYER %s\s*$(.*?)^END %s\s*$" % (layer, layer), text, re.M | re.S)
    if not body:
        raise Failure("%s: no LAYER %s" % (path, layer))
    pitch = re.search(r"^\s*PITCH ([0-9.]+)", body.group(1), re.M)
    if not pitch:
        raise Failure("%s: LAYER %s has no PITCH" % (path, layer))
    return float(pitch.group(1))


def read_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise Failure("%s: no UNITS, DIEAREA or PINS section" % path)
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    pins = {}
    for block in re.split(r"\n    - ", "\n" + section.group(2))[1:]:
        name = block.split()[0]
        if not re.match(r"wr_(in|out)\[\d+\]$", name.replace("\\", "")):
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if not shape or not placed:
            raise Failure("%s: pin %s has no shape or location" % (path, name))
        if placed.group(3) not in ("N", "S", "FN", "FS"):
            raise Failure("%s: pin %s stands in orientation %s" % (path, name, placed.group(3)))
        left, bottom, right, top = (int(value) for value in shape.groups()[1:])
        x = (int(placed.group(1)) + (left + right) / 2.0) / scale
        y = (int(placed.group(2)) + (bottom + top) / 2.0) / scale
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        pins[name.replace("\\", "")] = (shape.group(1), min(distances, key=distances.get), x)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="DEF of the layout under check")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--layer", default="M7", help="the bus's pin layer")
    arguments = parser.parse_args()

    pitch = layer_pitch(arguments.tech, arguments.layer)
    pins = read_pins(arguments.layout)
    bits = sorted(int(re.search(r"\[(\d+)\]", name).group(1)) for name in pins if name.startswith("wr_in["))
    if not bits:
        raise Failure("%s: no wr_in pin" % arguments.layout)
    failures = []
    worst = 0.0
    for bit in bits:
        upper, lower = "wr_in[%d]" % bit, "wr_out[%d]" % bit
        if lower not in pins:
            failures.append("%s has no %s" % (upper, lower))
            continue
        for name, edge in ((upper, "north"), (lower, "south")):
            layer, found, _ = pins[name]
            if found != edge or layer != arguments.layer:
                failures.append("%s lies on the %s edge on %s, not on the %s edge on %s" % (name, found, layer, edge, arguments.layer))
        offset = abs(pins[upper][2] - pins[lower][2])
        worst = max(worst, offset)
        if offset > pitch + 1e-6:
            failures.append("%s at x %.3f um, %s at x %.3f um: %.3f um apart, more than one %s track (%.3f um)"
                            % (lower, pins[lower][2], upper, pins[upper][2], offset, arguments.layer, pitch))
    extra = [name for name in pins if name.startswith("wr_out[") and int(re.search(r"\[(\d+)\]", name).group(1)) not in bits]
    failures += ["%s has no wr_in pin above it" % name for name in sorted(extra)]
    print("CHECK %d bits, wr_out under wr_in within %.3f um at most, one %s track is %.3f um" % (len(bits), worst, arguments.layer, pitch))
    print("FIGURE wr_column_offset_um %.3f" % worst)
    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError) as error:
        print("FAIL %s" % error)
        sys.exit(1)
