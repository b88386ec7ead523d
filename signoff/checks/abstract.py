#!/usr/bin/env python3

import argparse
import os
import re
import sys
from decimal import Decimal

CELL = "pdnp"
SIGNAL_LAYERS = ("M4", "M5", "M6", "M7")
OBSTRUCTED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
POWER_LAYER = "M9"
POWER_PINS = {"VDD": "POWER", "VSS": "GROUND"}
EDGES = ("west", "east", "north", "south")
DIRECTIONS = {"in": "input", "out": "output"}
# buses whose bit i runs straight through the block, so wr_in[i] and wr_out[i] share x
STRAIGHT_BUSES = (("wr_in", "wr_out"),)


class Failure(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Failure("%s is missing" % path)
    with open(path, errors="replace") as handle:
        return handle.read()


def split_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    if not re.fullmatch(r"\w+", name):
        raise Failure("port name '%s' is neither a bit nor a scalar" % name)
    return name, None


# interface specification

def read_interface(path):
    lines = read_text(path).splitlines()
    start = next((number for number, line in enumerate(lines) if line.strip() == "Ports"), None)
    if start is None:
        raise Failure("%s has no Ports section" % path)
    table = next((number for number in range(start, len(lines)) if lines[number].startswith(".. list-table::")), None)
    if table is None:
        raise Failure("%s: the Ports section has no list-table" % path)
    rows = []
    number = table + 1
    while number < len(lines) and (lines[number].startswith("   ") or not lines[number].strip()):
        line = lines[number]
        if line.startswith("   * - "):
            rows.append([(number + 1, line[7:].strip())])
        elif line.startswith("     - ") or line.rstrip() == "     -":
            if not rows:
                raise Failure("%s:%d: cell before the first row" % (path, number + 1))
            rows[-1].append((number + 1, line[7:].strip()))
        elif line.strip() and not line.strip().startswith(":"):
            raise Failure("%s:%d: unparsed table line '%s'" % (path, number + 1, line.strip()))
        number += 1
    if not rows or [cell for _, cell in rows[0]] != ["Port", "Direction", "Width", "Edge", "Clock", "Function"]:
        raise Failure("%s: the port table header is not Port, Direction, Width, Edge, Clock, Function" % path)
    ports = {}
    for row in rows[1:]:
        where = "%s:%d" % (path, row[0][0])
        cells = [cell for _, cell in row]
        if len(cells) != 6:
            raise Failure("%s: port row with %d cells" % (where, len(cells)))
        name, direction, width, edge = cells[:4]
        if not re.fullmatch(r"[a-z]\w*", name) or direction not in DIRECTIONS or not width.isdigit() \
                or int(width) < 1 or edge not in EDGES:
            raise Failure("%s: unreadable port row '%s'" % (where, " | ".join(cells[:4])))
        if name in ports:
            raise Failure("%s: port %s listed twice" % (where, name))
        ports[name] = {"direction": DIRECTIONS[direction], "width": int(width), "edge": edge}
    if not ports:
        raise Failure("%s: the port table has no rows" % path)
    return ports


def read_middle_thirds(path):
    text = re.sub(r"\s+", " ", read_text(path))
    rules = {}
    for names, edge in re.findall(r"((?:``\w+``(?:, | and )?)+) in the middle third of the (\w+) edge", text):
        if edge not in EDGES:
            raise Failure("%s: middle third of an unknown edge '%s'" % (path, edge))
        for name in re.findall(r"``(\w+)``", names):
            rules[name] = edge
    if not rules:
        raise Failure("%s names no port in the middle third of an edge" % path)
    return rules


def expected_bits(ports):
    bits = {}
    for name, port in ports.items():
        if port["width"] == 1:
            bits[name] = name
        else:
            for index in range(port["width"]):
                bits["%s[%d]" % (name, index)] = name
    return bits


# LEF

def lef_statements(text):
    text = re.sub(r"#[^\n]*", "", text)
    text = re.sub(r'"[^"]*"', '""', text)
    for statement in text.split(";"):
        for line in statement.strip().splitlines():
            words = line.split()
            if words:
                yield words


def read_tech_lef(path):
    grid = None
    layers = {}
    layer = None
    for words in lef_statements(read_text(path)):
        if words[0] == "MANUFACTURINGGRID":
            grid = Decimal(words[1])
        elif words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = words[1]
            layers[layer] = {}
        elif layer is not None and words == ["END", layer]:
            layer = None
        elif layer is not None and words[0] in ("TYPE", "DIRECTION") and len(words) == 2:
            layers[layer].setdefault(words[0].lower(), words[1])
    if grid is None:
        raise Failure("%s has no MANUFACTURINGGRID" % path)
    if not layers:
        raise Failure("%s has no LAYER" % path)
    return grid, layers


def read_block_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = layer = None
    in_obs = False
    for words in lef_statements(read_text(path)):
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise Failure("%s holds more than one MACRO" % path)
            macro = words[1]
        elif macro is None:
            continue
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (Decimal(words[1]), Decimal(words[3]))
        elif keyword == "PIN" and len(words) == 2:
            pin = words[1]
            if pin in pins:
                raise Failure("%s: pin %s defined twice" % (path, pin))
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif pin is not None and words == ["END", pin]:
            pin = layer = None
        elif keyword == "OBS":
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
            layer = None
        elif pin is not None and keyword == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and keyword == "USE":
            pins[pin]["use"] = words[1]
        elif keyword == "LAYER" and (pin is not None or in_obs):
            layer = words[1]
        elif keyword == "RECT" and layer is not None:
            if len(words) != 5:
                raise Failure("%s: unparsed RECT '%s'" % (path, " ".join(words)))
            rect = tuple(Decimal(value) for value in words[1:])
            if pin is not None:
                pins[pin]["shapes"].append((layer, rect))
            else:
                obstructions.setdefault(layer, []).append(rect)
        elif keyword in ("PORT", "END", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "VERSION", "BUSBITCHARS",
                         "DIVIDERCHAR", "UNITS", "DATABASE", "SHAPE", "PROPERTY") or keyword.startswith("ANTENNA"):
            continue
        else:
            raise Failure("%s: unparsed statement '%s'" % (path, " ".join(words)))
    if macro != CELL:
        raise Failure("%s holds no MACRO %s" % (path, CELL))
    if size is None:
        raise Failure("%s: macro %s has no SIZE" % (path, CELL))
    for name, data in pins.items():
        if data["direction"] is None or not data["shapes"]:
            raise Failure("%s: pin %s has no DIRECTION or no shape" % (path, name))
    return size, pins, obstructions


def read_def_tracks(path):
    tracks = {}
    units = None
    if not os.path.isfile(path):
        raise Failure("%s is missing" % path)
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["TRACKS"]:
                match = re.fullmatch(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", line.strip())
                if not match:
                    raise Failure("%s: unparsed line '%s'" % (path, line.strip()))
                axis, start, count, step, layer = match.groups()
                tracks.setdefault((layer, axis), []).append((int(start), int(count), int(step)))
    if units is None or not tracks:
        raise Failure("%s has no UNITS or no TRACKS before COMPONENTS" % path)
    return units, tracks


def on_track(value, patterns):
    return any(value >= start and (value - start) % step == 0 and (value - start) // step < count
               for start, count, step in patterns)


def uncovered_area(die, rects):
    xs = sorted({die[0], die[2]} | {value for rect in rects for value in (rect[0], rect[2]) if die[0] < value < die[2]})
    ys = sorted({die[1], die[3]} | {value for rect in rects for value in (rect[1], rect[3]) if die[1] < value < die[3]})
    area = Decimal(0)
    for x0, x1 in zip(xs, xs[1:]):
        column = [rect for rect in rects if rect[0] <= x0 and rect[2] >= x1]
        for y0, y1 in zip(ys, ys[1:]):
            if not any(rect[1] <= y0 and rect[3] >= y1 for rect in column):
                area += (x1 - x0) * (y1 - y0)
    return area


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


def read_liberty(path):
    tokens = list(liberty_tokens(read_text(path)))
    position = 0

    def group(kind, args):
        nonlocal position
        node = {"kind": kind, "args": args, "attrs": {}, "groups": []}
        while True:
            if position >= len(tokens):
                raise Failure("%s: group %s(%s) is not closed" % (path, kind, ",".join(args)))
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            following = tokens[position] if position < len(tokens) else None
            if following == ":":
                values = []
                position += 1
                while tokens[position] not in (";", "}"):
                    values.append(tokens[position].strip('"'))
                    position += 1
                if tokens[position] == ";":
                    position += 1
                node["attrs"][name] = " ".join(values)
            elif following == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attrs"].setdefault(name, values)
            else:
                raise Failure("%s: unparsed Liberty near '%s %s'" % (path, name, following))

    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise Failure("%s does not begin with a library group" % path)
    closing = tokens.index(")")
    library_args = [token.strip('"') for token in tokens[2:closing] if token != ","]
    if tokens[closing + 1] != "{":
        raise Failure("%s: the library group has no body" % path)
    position = closing + 2
    library = group("library", library_args)
    if position != len(tokens):
        raise Failure("%s: text after the library group" % path)
    return library


def liberty_cell(library, path):
    cells = [node for node in library["groups"] if node["kind"] == "cell" and node["args"] == [CELL]]
    if len(cells) != 1:
        raise Failure("%s has no single cell %s" % (path, CELL))
    return cells[0]


def liberty_pins(library, path):
    cell = liberty_cell(library, path)
    types = {node["args"][0]: node["attrs"] for node in library["groups"] if node["kind"] == "type"}
    pins = {}
    buses = {}
    for node in cell["groups"]:
        if node["kind"] == "pin":
            pins[node["args"][0]] = node
        elif node["kind"] == "bus":
            name = node["args"][0]
            bus_type = types.get(node["attrs"].get("bus_type"))
            if bus_type is None:
                raise Failure("%s: bus %s has no known bus_type" % (path, name))
            try:
                width, high, low = (int(bus_type[key]) for key in ("bit_width", "bit_from", "bit_to"))
            except (KeyError, ValueError):
                raise Failure("%s: bus type of %s lacks bit_width, bit_from or bit_to" % (path, name))
            buses[name] = {"width": width, "from": high, "to": low, "direction": node["attrs"].get("direction")}
            for member in node["groups"]:
                if member["kind"] == "pin":
                    pins[member["args"][0]] = member
    power = {node["args"][0]: node["attrs"].get("pg_type") for node in cell["groups"] if node["kind"] == "pg_pin"}
    return pins, buses, power


# netlist and constraints

def read_netlist_ports(path):
    text = read_text(path)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    match = re.search(r"\bmodule\s+%s\s*\(([^)]*)\)\s*;(.*?)\bendmodule\b" % CELL, text, re.S)
    if not match:
        raise Failure("%s has no module %s" % (path, CELL))
    header = [name.strip() for name in match.group(1).split(",") if name.strip()]
    ports = {}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
                                            match.group(2), re.M):
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"\w+", name):
                raise Failure("%s: unparsed port declaration '%s'" % (path, name))
            if msb:
                if int(lsb) != 0:
                    raise Failure("%s: bus %s does not end at bit 0" % (path, name))
                width = int(msb) - int(lsb) + 1
            else:
                width = 1
            ports[name] = {"direction": kind, "width": width}
    missing = [name for name in header if name not in ports]
    if missing:
        raise Failure("%s: ports %s are not declared" % (path, " ".join(missing)))
    return ports


def sdc_commands(path):
    text = read_text(path).replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def sdc_port_names(command):
    names = []
    for braced, bare in re.findall(r"\[get_ports\s+(?:\{([^}]*)\}|([^\]\s]+))\s*\]", command):
        names.extend((braced or bare).split())
    return names


def read_constraints(path, bits):
    summary = {"input_delay": set(), "output_delay": set(), "case": set(), "clock": set(), "driving": set(),
               "load": set(), "unknown": set(), "clocks": {}}
    keys = {"set_input_delay": "input_delay", "set_output_delay": "output_delay", "set_case_analysis": "case",
            "set_driving_cell": "driving", "set_load": "load"}
    for command in sdc_commands(path):
        verb = command.split()[0]
        if "get_ports" in command and not re.search(r"\[get_ports\s", command):
            raise Failure("%s: unparsed port reference in '%s'" % (path, command[:80]))
        matched = set()
        for pattern in sdc_port_names(command):
            # brackets are bus bits here, and only * and ? are wildcards
            wanted = re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))
            found = {bit for bit in bits if wanted.fullmatch(bit) or wanted.fullmatch(split_bit(bit)[0])}
            if not found:
                summary["unknown"].add(pattern)
            matched |= found
        if verb == "create_clock":
            name = re.search(r"-name\s+(\S+)", command)
            if not name or len(matched) != 1:
                raise Failure("%s: clock without a name or a single port in '%s'" % (path, command[:80]))
            summary["clock"] |= matched
            summary["clocks"][name.group(1)] = next(iter(matched))
        elif verb == "create_generated_clock":
            name = re.search(r"-name\s+(\S+)", command)
            source = re.search(r"-source\s+\[get_ports\s+\{?([^}\]\s]+)", command)
            if not name or not source:
                raise Failure("%s: generated clock without a name or a source port in '%s'" % (path, command[:80]))
            summary["clocks"][name.group(1)] = source.group(1)
        elif verb in keys:
            summary[keys[verb]] |= matched
    return summary


# checks

def compare_ports(spec, views):
    misses = []
    for view, ports in views.items():
        for name, port in spec.items():
            if name not in ports:
                misses.append("%s lacks port %s" % (view, name))
            elif ports[name]["direction"] != port["direction"]:
                misses.append("%s gives %s as %s, the specification as %s"
                              % (view, name, ports[name]["direction"], port["direction"]))
            elif ports[name]["width"] != port["width"]:
                misses.append("%s gives %s %d bits, the specification %d"
                              % (view, name, ports[name]["width"], port["width"]))
        for name in sorted(set(ports) - set(spec)):
            misses.append("%s has port %s, which the specification lacks" % (view, name))
    return misses


def lef_ports(pins):
    ports = {}
    indices = {}
    for name, data in pins.items():
        if data["use"] in ("POWER", "GROUND"):
            continue
        base, index = split_bit(name)
        direction = data["direction"].lower()
        entry = ports.setdefault(base, {"direction": direction, "width": 0})
        if entry["direction"] != direction:
            entry["direction"] = "mixed"
        indices.setdefault(base, set()).add(index)
    for base, found in indices.items():
        if found == {None}:
            ports[base]["width"] = 1
        elif None in found or found != set(range(len(found))):
            ports[base]["width"] = -1
        else:
            ports[base]["width"] = len(found)
    return ports


def liberty_ports(pins, buses):
    ports = {}
    for name, node in pins.items():
        if split_bit(name)[1] is None:
            ports[name] = {"direction": node["attrs"].get("direction"), "width": 1}
    for name, bus in buses.items():
        members = [pin for pin in pins if split_bit(pin)[0] == name]
        width = bus["width"]
        if bus["from"] - bus["to"] + 1 != width or bus["to"] != 0 or len(members) != width:
            width = -1
        directions = {pins[member]["attrs"].get("direction") for member in members} | {bus["direction"]}
        ports[name] = {"direction": directions.pop() if len(directions) == 1 else "mixed", "width": width}
    return ports


def check_ports(args):
    spec = read_interface(args.interface)
    bits = expected_bits(spec)
    handoff = args.handoff
    _, pins, _ = read_block_lef(os.path.join(handoff, "pdnp.lef"))
    views = {"pdnp.lef": lef_ports(pins)}
    misses = []
    for name, use in POWER_PINS.items():
        if name not in pins or pins[name]["use"] != use:
            misses.append("pdnp.lef has no %s pin of USE %s" % (name, use))
    for corner in args.corners:
        path = os.path.join(handoff, "pdnp_%s.lib" % corner)
        library = read_liberty(path)
        lib_pins, buses, power = liberty_pins(library, path)
        views[os.path.basename(path)] = liberty_ports(lib_pins, buses)
        for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
            if power.get(name) != kind:
                misses.append("%s has no pg_pin %s of %s" % (os.path.basename(path), name, kind))
    views["pdnp.v"] = read_netlist_ports(os.path.join(handoff, "pdnp.v"))
    misses += compare_ports(spec, views)

    inputs = {bit for bit, base in bits.items() if spec[base]["direction"] == "input"}
    outputs = set(bits) - inputs
    unconstrained = []
    for mode in args.modes:
        name = "pdnp_%s.sdc" % mode
        constraints = read_constraints(os.path.join(handoff, name), bits)
        for pattern in sorted(constraints["unknown"]):
            misses.append("%s names port %s, which the block lacks" % (name, pattern))
        exempt = {}
        for bit in sorted(inputs):
            if bit in constraints["clock"]:
                exempt.setdefault("clock", []).append(bit)
            elif bit in constraints["case"] and bit not in constraints["input_delay"]:
                exempt.setdefault("constant by case analysis", []).append(bit)
            elif bit not in constraints["input_delay"]:
                unconstrained.append("%s gives input %s no input delay" % (name, bit))
            if bit not in constraints["driving"]:
                unconstrained.append("%s gives input %s no driving cell" % (name, bit))
        for bit in sorted(outputs):
            if bit not in constraints["output_delay"]:
                unconstrained.append("%s gives output %s no output delay" % (name, bit))
            if bit not in constraints["load"]:
                unconstrained.append("%s gives output %s no load" % (name, bit))
        for reason, names in exempt.items():
            print("CHECK %s: without input delay, %s: %s" % (name, reason, " ".join(names)))

    for line in misses + unconstrained:
        print("FAIL %s" % line)
    print("CHECK %d ports, %d bits, compared in %s and %s"
          % (len(spec), len(bits), ", ".join(views), ", ".join("pdnp_%s.sdc" % mode for mode in args.modes)))
    print("FIGURE abstract_port_mismatches %d" % len(misses))
    print("FIGURE abstract_ports_unconstrained %d" % len(unconstrained))
    return 1 if misses or unconstrained else 0


def check_pins(args):
    spec = read_interface(args.interface)
    bits = expected_bits(spec)
    thirds = read_middle_thirds(args.integration)
    grid, layers = read_tech_lef(args.tech_lef)
    units, tracks = read_def_tracks(args.tracks_def)
    size, pins, obstructions = read_block_lef(os.path.join(args.handoff, "pdnp.lef"))
    width, height = size
    die = (Decimal(0), Decimal(0), width, height)
    scale = Decimal(units)

    faults = {key: [] for key in ("off_layer", "off_edge", "off_track", "off_grid", "outside_third", "apart", "power",
                                  "obstruction", "covered")}
    centers = {}
    for name, data in sorted(pins.items()):
        if data["use"] in ("POWER", "GROUND"):
            continue
        if name not in bits:
            faults["off_edge"].append("%s is not a port of the specification" % name)
            continue
        edge = spec[bits[name]]["edge"]
        for layer, rect in data["shapes"]:
            x0, y0, x1, y1 = rect
            if any(value % grid for value in rect):
                faults["off_grid"].append("%s (%s %s) is off the %s um grid" % (name, layer, _rect(rect), grid))
            if layer not in SIGNAL_LAYERS:
                faults["off_layer"].append("%s is on %s, outside %s to %s"
                                           % (name, layer, SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]))
            touches = {"west": x0 == 0, "east": x1 == width, "south": y0 == 0, "north": y1 == height}
            inside = x0 >= 0 and y0 >= 0 and x1 <= width and y1 <= height
            if not touches[edge] or not inside:
                faults["off_edge"].append("%s (%s %s) is not on the %s edge" % (name, layer, _rect(rect), edge))
            crossing = "HORIZONTAL" if edge in ("west", "east") else "VERTICAL"
            axis = "Y" if crossing == "HORIZONTAL" else "X"
            center = (y0 + y1) / 2 if axis == "Y" else (x0 + x1) / 2
            centers.setdefault(name, set()).add(center)
            direction = layers.get(layer, {}).get("direction")
            if direction != crossing:
                faults["off_track"].append("%s on %s leaves the %s edge across the layer's %s direction"
                                           % (name, layer, edge, direction))
            elif (layer, axis) not in tracks:
                faults["off_track"].append("%s: the DEF has no %s tracks on %s" % (name, axis, layer))
            elif (center * scale) % 1 or not on_track(int(center * scale), tracks[(layer, axis)]):
                faults["off_track"].append("%s (%s %s) is off the %s tracks of %s"
                                           % (name, layer, _rect(rect), axis, layer))
            if bits[name] in thirds:
                along = (x0, x1, width) if thirds[bits[name]] in ("north", "south") else (y0, y1, height)
                if along[0] < along[2] / 3 or along[1] > 2 * along[2] / 3:
                    faults["outside_third"].append("%s (%s %s) is outside the middle third of the %s edge, %.3f to %.3f um"
                                                   % (name, layer, _rect(rect), thirds[bits[name]],
                                                      along[2] / 3, 2 * along[2] / 3))
        if bits[name] in thirds and thirds[bits[name]] != edge:
            faults["outside_third"].append("%s: the integration notes give the %s edge, the specification the %s"
                                           % (name, thirds[bits[name]], edge))
    missing = sorted(set(bits) - set(pins))
    for name in missing:
        faults["off_edge"].append("%s has no pin" % name)

    for first, second in STRAIGHT_BUSES:
        for index in range(spec[first]["width"]):
            a, b = "%s[%d]" % (first, index), "%s[%d]" % (second, index)
            if a in centers and b in centers and centers[a] != centers[b]:
                faults["apart"].append("%s at x %s and %s at x %s" % (a, _values(centers[a]), b, _values(centers[b])))

    for name, use in POWER_PINS.items():
        data = pins.get(name)
        if data is None:
            faults["power"].append("no pin %s" % name)
            continue
        if data["use"] != use:
            faults["power"].append("%s has USE %s" % (name, data["use"]))
        for layer, rect in data["shapes"]:
            if layer != POWER_LAYER:
                faults["power"].append("%s has a shape on %s" % (name, layer))
            if rect[0] < 0 or rect[1] < 0 or rect[2] > width or rect[3] > height:
                faults["power"].append("%s shape %s leaves the block" % (name, _rect(rect)))

    for layer in OBSTRUCTED_LAYERS:
        rects = obstructions.get(layer, []) + [rect for data in pins.values() for shape, rect in data["shapes"]
                                               if shape == layer]
        gap = uncovered_area(die, rects)
        if gap:
            faults["obstruction"].append("%s is open over %s um2 outside the pins" % (layer, gap))

    # a pin under its own block's obstruction cannot be reached by a parent's router that honours it
    for name, data in sorted(pins.items()):
        for layer, rect in data["shapes"]:
            if any(min(rect[2], other[2]) > max(rect[0], other[0]) and min(rect[3], other[3]) > max(rect[1], other[1])
                   for other in obstructions.get(layer, [])):
                faults["covered"].append("%s is covered by an obstruction on %s at %s" % (name, layer, _rect(rect)))

    for key, lines in faults.items():
        for line in lines:
            print("FAIL %s" % line)
    signal = [name for name, data in pins.items() if data["use"] not in ("POWER", "GROUND")]
    print("CHECK %d signal pins on a %s by %s um block, tracks from %s" % (len(signal), width, height, args.tracks_def))
    print("FIGURE abstract_pins_off_layer %d" % len(faults["off_layer"]))
    print("FIGURE abstract_pins_off_edge %d" % len(faults["off_edge"]))
    print("FIGURE abstract_pins_off_track %d" % len(faults["off_track"]))
    print("FIGURE abstract_pins_off_grid %d" % len(faults["off_grid"]))
    print("FIGURE abstract_pins_outside_middle_third %d" % len(faults["outside_third"]))
    print("FIGURE abstract_bus_bits_apart %d" % len(faults["apart"]))
    print("FIGURE abstract_power_pin_faults %d" % len(faults["power"]))
    print("FIGURE abstract_obstruction_gaps %d" % len(faults["obstruction"]))
    print("FIGURE abstract_pins_covered %d" % len(faults["covered"]))
    return 1 if any(faults.values()) else 0


def check_unchanged(args):
    size, pins, _ = read_block_lef(os.path.join(args.handoff, "pdnp.lef"))
    reference_size, reference_pins, _ = read_block_lef(os.path.join(args.reference, "pdnp.lef"))
    faults = {key: [] for key in ("outline", "unmatched", "moved")}
    if size != reference_size:
        faults["outline"].append("the block is %s by %s um, the reference %s by %s um" % (size + reference_size))
    for name in sorted(set(pins) | set(reference_pins)):
        if name not in reference_pins:
            faults["unmatched"].append("%s is not a pin of the reference" % name)
            continue
        if name not in pins:
            faults["unmatched"].append("%s of the reference has no pin" % name)
            continue
        data, reference = pins[name], reference_pins[name]
        if (data["direction"], data["use"]) != (reference["direction"], reference["use"]):
            faults["unmatched"].append("%s is %s %s, in the reference %s %s"
                                       % (name, data["direction"], data["use"], reference["direction"], reference["use"]))
        if sorted(data["shapes"]) != sorted(reference["shapes"]):
            faults["moved"].append("%s moved: %s, in the reference %s"
                                   % (name, _shapes(data["shapes"]), _shapes(reference["shapes"])))

    for key, lines in faults.items():
        for line in lines:
            print("FAIL %s" % line)
    print("CHECK %d pins of %s compared with %d of %s"
          % (len(pins), os.path.join(args.handoff, "pdnp.lef"), len(reference_pins),
             os.path.join(args.reference, "pdnp.lef")))
    print("FIGURE abstract_outline_changed %d" % len(faults["outline"]))
    print("FIGURE abstract_pins_unmatched %d" % len(faults["unmatched"]))
    print("FIGURE abstract_pins_moved %d" % len(faults["moved"]))
    return 1 if any(faults.values()) else 0


def _rect(rect):
    return "(%s %s) (%s %s)" % rect


def _values(values):
    return "/".join(str(value) for value in sorted(values))


def _shapes(shapes):
    return ", ".join("%s %s" % (layer, _rect(rect)) for layer, rect in sorted(shapes))


# timing arcs

# clock pin figures that the arcs do not cover
CLOCK_PIN_GROUPS = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")
CHECKS = ("setup", "hold", "early", "late", "early_transition", "late_transition")
# The first word of a corner point names the end of the clock transition, the second that of the data transition
# or the output load. The inside point lies on every axis of the release 1.0 views and the between point on none,
# so that there the view is read between its points, as the parent's timer reads it.
POINTS = ("low_low", "low_high", "high_low", "high_high", "inside", "between")
INSIDE = {"transition": 80.0, "load": 46.08}
BETWEEN = {"transition": 30.0, "load": 15.0}


def read_table(node, templates, variables, path, where):
    template = templates.get(node["args"][0], {}) if node["args"] else {}
    axes = []
    for number, variable in enumerate(variables, 1):
        if template.get("variable_%d" % number) != variable:
            raise Failure("%s: %s has %s as variable_%d, not %s"
                          % (path, where, template.get("variable_%d" % number), number, variable))
        values = node["attrs"].get("index_%d" % number, template.get("index_%d" % number))
        try:
            axis = [float(value) for value in values[0].split(",")]
        except (TypeError, ValueError):
            raise Failure("%s: %s has no readable index_%d" % (path, where, number))
        if any(later <= earlier for earlier, later in zip(axis, axis[1:])):
            raise Failure("%s: index_%d of %s does not rise" % (path, number, where))
        axes.append(axis)
    try:
        table = [[float(value) for value in row.split(",")] for row in node["attrs"].get("values")]
    except (TypeError, ValueError):
        raise Failure("%s: %s has no readable values" % (path, where))
    # a table of the load alone becomes one row under a clock axis of none
    if len(axes) == 1:
        axes.insert(0, None)
    rows = len(axes[0]) if axes[0] else 1
    if len(table) != rows or any(len(row) != len(axes[1]) for row in table):
        raise Failure("%s: %s is not %d by %d" % (path, where, rows, len(axes[1])))
    return axes, table


def axis_position(axis, value):
    if axis is None or len(axis) == 1:
        return 0, 0.0
    if not axis[0] - 1e-3 <= value <= axis[-1] + 1e-3:
        raise Failure("%.4g lies outside the axis from %s to %s" % (value, axis[0], axis[-1]))
    index = next((number for number in range(len(axis) - 2) if value <= axis[number + 1]), len(axis) - 2)
    return index, min(1.0, max(0.0, (value - axis[index]) / (axis[index + 1] - axis[index])))


def lookup(axes, table, first, second):
    # bilinear between table points, as a timer reads the view
    (row, down), (column, across) = axis_position(axes[0], first), axis_position(axes[1], second)
    value = 0.0
    for row_step, row_weight in ((0, 1 - down), (1, down)):
        for column_step, column_weight in ((0, 1 - across), (1, across)):
            if row_weight and column_weight:
                value += row_weight * column_weight * table[row + row_step][column + column_step]
    return value


def liberty_arcs(library, path):
    templates = {node["args"][0]: node["attrs"] for node in library["groups"] if node["kind"] == "lu_table_template"}
    if library["attrs"].get("time_unit") != "1ps":
        raise Failure("%s: time_unit is not 1ps" % path)
    if library["attrs"].get("capacitive_load_unit") != ["1", "fF"]:
        raise Failure("%s: capacitive_load_unit is not 1 fF" % path)
    pins, _, _ = liberty_pins(library, path)
    arcs = {}
    for name, pin in pins.items():
        for timing in (node for node in pin["groups"] if node["kind"] == "timing"):
            kind = timing["attrs"].get("timing_type")
            related = timing["attrs"].get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                tables = {(check, "rise"): "rise_constraint", (check, "fall"): "fall_constraint"}
                variables = ("related_pin_transition", "constrained_pin_transition")
                # both transitions zero
                origin = 0.0
            elif kind == "rising_edge":
                check = "early" if "sdf_cond" in timing["attrs"] else "late"
                tables = {(check, "rise"): "cell_rise", (check, "fall"): "cell_fall",
                          (check + "_transition", "rise"): "rise_transition",
                          (check + "_transition", "fall"): "fall_transition"}
                # a clock at zero transition and the output pin's own capacitance, no external load
                try:
                    origin = float(pin["attrs"]["capacitance"])
                except (KeyError, ValueError):
                    raise Failure("%s: output %s has no readable capacitance" % (path, name))
            elif kind in CLOCK_PIN_GROUPS:
                continue
            else:
                raise Failure("%s: %s has a %s arc, which is not compared" % (path, name, kind))
            for (check, edge), table in tables.items():
                where = "%s %s of %s" % (kind, table, name)
                nodes = [node for node in timing["groups"] if node["kind"] == table]
                if len(nodes) != 1:
                    raise Failure("%s: %s %s of %s has no single %s" % (path, kind, related, name, table))
                if table.endswith("_transition"):
                    variables = ("total_output_net_capacitance",)
                elif kind == "rising_edge":
                    variables = ("input_net_transition", "total_output_net_capacitance")
                axes, values = read_table(nodes[0], templates, variables, path, where)
                starts = [axis[0] for axis in axes if axis]
                if any(abs(start - value) > 1e-3 for start, value in zip(starts, [0.0, origin][-len(starts):])):
                    raise Failure("%s: %s starts at %s, not at the first table point" % (path, where, starts))
                key = (check, name, edge)
                if key in arcs:
                    raise Failure("%s: two %s arcs for %s %s" % (path, check, name, edge))
                arcs[key] = {"related": related, "axes": axes, "table": values, "capacitance": origin}
    return arcs


def axis_ends(model, path):
    # the session gives a port one transition at a point, so every table of the port must end where the others do
    ends = {}
    for (check, pin, edge), arc in sorted(model.items()):
        for port, axis in ((arc["related"], arc["axes"][0]), (pin, arc["axes"][1])):
            if axis is None:
                continue
            span = (axis[0], axis[-1])
            if port in ends and any(abs(old - new) > 1e-3 for old, new in zip(ends[port], span)):
                raise Failure("%s: the tables of %s run from %s to %s and from %s to %s"
                              % (path, port, ends[port][0], ends[port][1], span[0], span[1]))
            ends.setdefault(port, span)
    return ends


def point_coordinates(point, check, pin, arc, ends):
    clock, other = point.split("_") if "_" in point else (point, point)
    quantity = "transition" if check in ("setup", "hold") else "load"
    choices = {"low": 0, "high": 1}
    first = ends[arc["related"]][choices[clock]] if clock in choices else INSIDE["transition"] if clock == "inside" \
        else BETWEEN["transition"]
    second = ends[pin][choices[other]] if other in choices else INSIDE[quantity] if other == "inside" \
        else BETWEEN[quantity]
    return first, second


def write_points(args):
    library_path = os.path.join(args.handoff, "pdnp_%s.lib" % args.corner)
    model = liberty_arcs(read_liberty(library_path), library_path)
    ends = axis_ends(model, library_path)
    lines = []
    for point in POINTS:
        lines.append("POINT %s" % point)
        settings = {}
        for (check, pin, edge), arc in sorted(model.items()):
            first, second = point_coordinates(point, check, pin, arc, ends)
            settings[("TRANSITION", arc["related"])] = first
            if check in ("setup", "hold"):
                settings[("TRANSITION", pin)] = second
            else:
                # the view's load axis counts the pin's own capacitance, set_load only the load outside
                settings[("LOAD", pin)] = second - arc["capacitance"]
        for (kind, port), value in sorted(settings.items()):
            lines.append("%s %s %s %.4f" % (kind, point, port, value))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("CHECK %d points of %d arcs at %s in %s" % (len(POINTS), len(model), args.corner, args.output))
    return 0


def read_block_timing(path):
    arcs = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0] != "ARC":
            continue
        if len(words) != 7 or words[1] not in POINTS or words[2] not in CHECKS or words[4] not in ("rise", "fall"):
            raise Failure("%s:%d: unparsed line '%s'" % (path, number, line))
        try:
            value = float(words[6])
        except ValueError:
            raise Failure("%s:%d: unparsed value '%s'" % (path, number, words[6]))
        key = (words[1], words[2], words[3], words[4])
        arcs[key] = (words[5], max(value, arcs[key][1]) if key in arcs else value)
    if not arcs:
        raise Failure("%s holds no ARC line" % path)
    return arcs


def check_arcs(args):
    corner = args.corner
    library_path = os.path.join(args.handoff, "pdnp_%s.lib" % corner)
    model = liberty_arcs(read_liberty(library_path), library_path)
    ends = axis_ends(model, library_path)
    block = read_block_timing(args.timing)
    clocks = read_constraints(os.path.join(args.handoff, "pdnp_func.sdc"),
                              expected_bits(read_interface(args.interface)))["clocks"]
    misses = []
    worst = {point: (0.0, None) for point in POINTS}
    for key in sorted(set(model) | {key[1:] for key in block}):
        check, pin, edge = key
        if key not in model:
            misses.append("the block has a %s arc on %s %s that the model lacks" % (check, pin, edge))
            continue
        arc = model[key]
        for point in POINTS:
            if (point,) + key not in block:
                misses.append("the model has a %s arc on %s %s that the block lacks at %s" % (check, pin, edge, point))
                continue
            clock, measured = block[(point,) + key]
            if clocks.get(clock) != arc["related"]:
                misses.append("%s %s %s at %s: the model relates it to %s, the block to clock %s at %s"
                              % (check, pin, edge, point, arc["related"], clock, clocks.get(clock)))
            first, second = point_coordinates(point, check, pin, arc, ends)
            expected = lookup(arc["axes"], arc["table"], first, second)
            difference = abs(expected - measured)
            where = "%s %s %s at %s (%.4g, %.4g)" % (check, pin, edge, point, first, second)
            if difference > worst[point][0]:
                worst[point] = (difference, "%s: model %.2f ps, block %.2f ps" % (where, expected, measured))
            if difference > args.tolerance:
                misses.append("%s differs by %.2f ps: model %.2f, block %.2f" % (where, difference, expected, measured))
    for line in misses:
        print("FAIL %s at %s" % (line, corner))
    counts = {check: sum(1 for key in model if key[0] == check) for check in CHECKS}
    print("CHECK %s: %d setup, %d hold, %d early and %d late clock-to-output arcs, %d early and %d late output "
          "transitions, at %d points each, within %.1f ps"
          % ((corner,) + tuple(counts[check] for check in CHECKS) + (len(POINTS), args.tolerance)))
    for point in POINTS:
        if worst[point][1]:
            print("CHECK worst at %s %s: %s" % (corner, point, worst[point][1]))
    lower = corner.lower()
    print("FIGURE abstract_arcs_%s %d" % (lower, len(model)))
    print("FIGURE abstract_arc_mismatches_%s %d" % (lower, len(misses)))
    for point in POINTS:
        print("FIGURE abstract_arc_worst_diff_%s_%s_ps %.2f" % (lower, point, worst[point][0]))
    print("FIGURE abstract_arc_worst_diff_%s_ps %.2f" % (lower, max(value for value, _ in worst.values())))
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("part", choices=("ports", "pins", "points", "arcs", "unchanged"))
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--integration", default="doc/integration.rst")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--tech-lef")
    parser.add_argument("--tracks-def")
    parser.add_argument("--corner")
    parser.add_argument("--timing")
    parser.add_argument("--output")
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--reference", help="the hand-off folder of an earlier release")
    args = parser.parse_args()
    if not os.path.isdir(args.handoff):
        print("FAIL the hand-off folder %s is missing" % args.handoff)
        return 1
    try:
        if args.part == "ports":
            return check_ports(args)
        if args.part == "pins":
            if not args.tech_lef or not args.tracks_def:
                raise Failure("pins needs --tech-lef and --tracks-def")
            return check_pins(args)
        if args.part == "points":
            if not args.corner or not args.output:
                raise Failure("points needs --corner and --output")
            return write_points(args)
        if args.part == "unchanged":
            if not args.reference or not os.path.isdir(args.reference):
                raise Failure("unchanged needs --reference with a hand-off folder, given '%s'" % args.reference)
            return check_unchanged(args)
        if not args.corner or not args.timing:
            raise Failure("arcs needs --corner and --timing")
        return check_arcs(args)
    except Failure as failure:
        print("FAIL %s" % failure)
        return 1


if __name__ == "__main__":
    sys.exit(main())
