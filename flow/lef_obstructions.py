import argparse
import re
import sys

ROUTING_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")


def microns(value):
    return int(round(float(value) * 1000))


def text(value):
    return ("%d.%03d" % divmod(value, 1000)).rstrip("0").rstrip(".")


def pin_shapes(lines):
    shapes = {}
    pin = None
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif pin and words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            shapes.setdefault(layer, []).append(tuple(microns(value) for value in words[1:5]))
    return shapes


# the outline less the pins, as rectangles: columns between pin edges, joined where they match
def outline_less(width, height, holes):
    xs = sorted({0, width} | {x for hole in holes for x in (hole[0], hole[2]) if 0 < x < width})
    columns = []
    for x0, x1 in zip(xs, xs[1:]):
        cuts = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= x0 and hole[2] >= x1)
        spans = []
        y = 0
        for bottom, top in cuts:
            if bottom > y:
                spans.append((y, bottom))
            y = max(y, top)
        if y < height:
            spans.append((y, height))
        if columns and columns[-1][2] == spans:
            columns[-1][1] = x1
        else:
            columns.append([x0, x1, spans])
    return [(x0, y0, x1, y1) for x0, x1, spans in columns for y0, y1 in spans]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")
    size = next((re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line) for line in lines if re.match(r"\s*SIZE\s", line)), None)
    start = next((k for k, line in enumerate(lines) if line.strip() == "OBS"), None)
    if size is None or start is None:
        sys.exit("lef_obstructions: no SIZE or OBS in %s" % args.source)
    end = next((k for k in range(start + 1, len(lines)) if lines[k].strip() == "END"), None)
    if end is None:
        sys.exit("lef_obstructions: OBS of %s has no END" % args.source)
    width, height = microns(size.group(1)), microns(size.group(2))
    shapes = pin_shapes(lines[:start])

    # the abstract covers each layer in use with one outline rectangle, so that is all that is expected here
    body = []
    layer = None
    for line in lines[start + 1:end]:
        words = line.replace(";", " ").split()
        if words[0] == "LAYER":
            layer = words[1]
            body.append(line)
        elif words[0] == "RECT" and layer in ROUTING_LAYERS:
            if tuple(microns(value) for value in words[1:5]) != (0, 0, width, height):
                sys.exit("lef_obstructions: %s obstruction %s is not the outline" % (layer, " ".join(words[1:5])))
            for rect in outline_less(width, height, shapes.get(layer, [])):
                body.append("     RECT  %s ;" % " ".join(text(value) for value in rect))
        elif words[0] == "RECT":
            body.append(line)
        else:
            sys.exit("lef_obstructions: unexpected line in OBS: %s" % line.strip())

    with open(args.target, "w") as target:
        target.write("\n".join(lines[:start + 1] + body + lines[end:]))
    cut = sum(len(shapes.get(layer, [])) for layer in ROUTING_LAYERS)
    print("lef_obstructions: %d pin shapes cut out of the obstructions of %s" % (cut, args.target))


if __name__ == "__main__":
    main()
