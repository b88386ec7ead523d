#!/usr/bin/env python3
"""Holds the derivative's spare-cell islands in the final layout as the floorplan inserted them.

The grid and the cells of an island are read from dual/flow/spares.tcl. Every island must hold exactly those
cells, each with its inputs on its island's own tie nets, its outputs without load, off every scan chain, and
with the master, location, orientation and status that it had when inserted. The figures are the islands' area
against the standard-cell area and the farthest register from its nearest island.
"""
import argparse
import os
import re
import sys

# cells that carry no logic
PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")
REGISTERS = ("SDFH", "DFF")
REPEATERS = ("INV", "CKINV", "BUF", "HB")
FLOW = "build/dual/build/flow"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEFS = ["%s/platforms/asap7/lef/%s.lef" % (FLOW_HOME, name) for name in
        ("asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a",
         "fakeram_256x64", "fakeregfile_64x64")]


class Failure(Exception):
    pass


def read_kinds(path):
    text = open(path).read()
    grid = []
    for name in ("spare_columns", "spare_rows"):
        match = re.search(r"^set %s (\d+)\s*$" % name, text, re.M)
        if not match:
            raise Failure("%s: no 'set %s'" % (path, name))
        grid.append(int(match.group(1)))
    block = re.search(r"^set spare_kinds \{\n(.*?)^\}", text, re.M | re.S)
    if not block:
        raise Failure("%s: no spare_kinds block" % path)
    kinds = []
    for line in block.group(1).splitlines():
        line = line.strip()
        if line in ("", "|"):
            continue
        match = re.fullmatch(r"\{(\w+)\s+(\S+)\s+(hi|lo|-)\}", line)
        if not match:
            raise Failure("%s: unparsed spare kind '%s'" % (path, line))
        kinds.append(match.groups())
    labels = [kind[0] for kind in kinds]
    if not {"tiehi", "tielo"} <= set(labels) or len(set(labels)) != len(labels):
        raise Failure("%s: spare_kinds lacks tiehi or tielo or repeats a name" % path)
    islands = ["spare_c%02d_r%d" % (column, row) for column in range(grid[0]) for row in range(grid[1])]
    return islands, kinds


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as lef:
            macro = pin = None
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2 and macro is None:
                    macro = words[1]
                    masters[macro] = {"class": None, "size": None, "pins": {}}
                elif macro is None:
                    continue
                elif words == ["END", macro]:
                    if masters[macro]["class"] is None or masters[macro]["size"] is None:
                        raise Failure("%s: macro %s has no CLASS or SIZE" % (path, macro))
                    macro = None
                elif words[0] == "PIN" and len(words) == 2 and pin is None:
                    pin = words[1]
                    masters[macro]["pins"][pin] = None
                elif pin is not None and words == ["END", pin]:
                    pin = None
                elif pin is not None and words[0] == "DIRECTION":
                    masters[macro]["pins"][pin] = words[1]
                elif pin is not None and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    masters[macro]["pins"][pin] = "SUPPLY"
                elif pin is None and words[0] == "SIZE" and len(words) == 4 and masters[macro]["size"] is None:
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif pin is None and words[0] == "CLASS" and masters[macro]["class"] is None:
                    masters[macro]["class"] = " ".join(words[1:])
    if not masters:
        raise Failure("no MACRO in %s" % " ".join(paths))
    return masters


def section(text, name, path):
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s\s*$" % (name, name), text, re.M | re.S)
    if not match:
        raise Failure("%s has no %s section" % (path, name))
    statements = [statement.strip() for statement in match.group(2).split(";") if statement.strip()]
    if len(statements) != int(match.group(1)):
        raise Failure("%s lists %d %s, not the %s that it declares" % (path, len(statements), name, match.group(1)))
    return statements


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Failure("%s has no UNITS line" % path)

    components = {}
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Failure("%s: unparsed component '%s'" % (path, statement[:120]))
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if placed:
            status, x, y, orient = placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4)
        elif {"PLACED", "FIXED", "FIRM", "COVER"} & set(words):
            raise Failure("%s: unparsed placement of %s" % (path, words[1]))
        else:
            status = x = y = orient = None
        components[words[1]] = (words[2], status, x, y, orient)

    nets = {}
    connections = re.compile(r"(?:\s*\(\s*(\S+)\s+(\S+)\s*\))*\s*")
    for statement in section(text, "NETS", path):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            raise Failure("%s: unparsed net '%s'" % (path, statement[:120]))
        head = words[2].split("+")[0] if len(words) > 2 else ""
        if not connections.fullmatch(head):
            raise Failure("%s: unparsed connections of net %s" % (path, words[1]))
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and inst not in components:
                raise Failure("%s: net %s holds pin %s of no component %s" % (path, net, pin, inst))
            if (inst, pin) in pin_net:
                raise Failure("%s: pin %s %s is on nets %s and %s" % (path, inst, pin, pin_net[(inst, pin)], net))
            pin_net[(inst, pin)] = net
    return float(units.group(1)), components, nets, pin_net


def master_of(masters, master, name):
    if master not in masters:
        raise Failure("no LEF for %s of %s" % (master, name))
    return masters[master]


def box(masters, component, dbu):
    master, _, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / dbu, y / dbu, x / dbu + width, y / dbu + height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", default=FLOW + "/11_final.def", help="DEF under check")
    parser.add_argument("--inserted", default=FLOW + "/1_floorplan.def", help="DEF of the floorplan with the islands as inserted")
    parser.add_argument("--spares", default="dual/flow/spares.tcl", help="the floorplan's insertion script")
    parser.add_argument("--max-distance", type=float, default=20.0, help="um from any register to its nearest island")
    parser.add_argument("lef", nargs="*", default=LEFS, help="cell and memory LEFs")
    arguments = parser.parse_args()

    islands, kinds = read_kinds(arguments.spares)
    masters = read_lef(arguments.lef)
    dbu, components, nets, pin_net = read_def(arguments.layout)
    _, inserted, _, _ = read_def(arguments.inserted)
    failures = []
    expected = {"%s_%s" % (island, label): (island, label, cell, tie)
                for island in islands for label, cell, tie in kinds}

    # islands and their cells
    for island in islands:
        for label, cell, _ in kinds:
            name = "%s_%s" % (island, label)
            if name not in components:
                failures.append("island %s has no %s" % (island, label))
            elif components[name][0] != cell:
                failures.append("%s is %s, not %s" % (name, components[name][0], cell))
    spares = sorted(name for name in components if name.startswith("spare_"))
    failures += ["%s is no cell of the islands in %s" % (name, arguments.spares) for name in spares if name not in expected]
    spare_area = cell_area = 0.0
    for name, component in components.items():
        info = master_of(masters, component[0], name)
        if not info["class"].startswith("CORE") or info["class"].startswith(PHYSICAL):
            continue
        area = info["size"][0] * info["size"][1]
        cell_area += area
        if name in expected:
            spare_area += area
    if not cell_area:
        raise Failure("%s holds no standard cell" % arguments.layout)
    found = sorted({expected[name][0] for name in spares if name in expected})
    print("CHECK %s: %d of %d islands, %d spare cells of %d kinds" % (arguments.layout, len(found), len(islands), len(spares), len(kinds)))
    print("FIGURE spare_islands %d" % len(found))
    print("FIGURE spare_cells %d" % len(spares))
    print("FIGURE spare_area_um2 %.1f" % spare_area)
    print("FIGURE spare_area_share_pct %.2f" % (100.0 * spare_area / cell_area))

    # farthest register from its nearest island
    bounds = {}
    for name in spares:
        if name in expected and components[name][1] is not None:
            left, bottom, right, top = box(masters, components[name], dbu)
            old = bounds.get(expected[name][0], (left, bottom, right, top))
            bounds[expected[name][0]] = (min(old[0], left), min(old[1], bottom), max(old[2], right), max(old[3], top))
    centres = {island: ((left + right) / 2, (bottom + top) / 2) for island, (left, bottom, right, top) in bounds.items()}
    if not centres:
        raise Failure("%s: no placed island" % arguments.layout)
    worst = (-1.0, None, None)
    registers = beyond = 0
    for name, component in components.items():
        if name.startswith("spare_") or not component[0].startswith(REGISTERS):
            continue
        if component[1] is None:
            failures.append("register %s is not placed" % name)
            continue
        registers += 1
        left, bottom, right, top = box(masters, component, dbu)
        x, y = (left + right) / 2, (bottom + top) / 2
        distance, island = min((abs(x - cx) + abs(y - cy), island) for island, (cx, cy) in centres.items())
        beyond += distance > arguments.max_distance
        worst = max(worst, (distance, name, island))
    if not registers:
        raise Failure("%s holds no register" % arguments.layout)
    print("CHECK %d registers, the farthest %s at %.2f um from %s" % (registers, worst[1], worst[0], worst[2]))
    print("FIGURE spare_register_distance_um %.2f" % worst[0])
    if beyond:
        failures.append("%d registers farther than %.1f um from an island, the farthest %s at %.2f um from %s"
                        % (beyond, arguments.max_distance, worst[1], worst[0], worst[2]))

    # ties and loads
    for name in sorted(expected):
        island, label, cell, tie = expected[name]
        if name not in components or components[name][0] != cell:
            continue
        for pin, direction in sorted(master_of(masters, cell, name)["pins"].items()):
            net = pin_net.get((name, pin))
            if direction == "INPUT" and net != "%s_%s" % (island, tie):
                failures.append("input %s %s is on %s instead of %s_%s" % (name, pin, "net " + net if net else "no net", island, tie))
            elif direction == "OUTPUT" and tie != "-":
                others = [" ".join(other) for other in nets.get(net, []) if other != (name, pin)]
                if net is None:
                    failures.append("output %s %s is on no net" % (name, pin))
                elif others:
                    failures.append("output %s %s has a load: net %s also holds %s" % (name, pin, net, ", ".join(others[:3])))
    for island in islands:
        for tie, driver in (("hi", "tiehi"), ("lo", "tielo")):
            net = "%s_%s" % (island, tie)
            if net not in nets:
                failures.append("no tie net %s" % net)
                continue
            for inst, pin in nets[net]:
                if inst == "PIN":
                    failures.append("tie net %s holds the port %s" % (net, pin))
                elif expected.get(inst, (None,))[0] != island:
                    failures.append("tie net %s holds %s %s outside its island" % (net, inst, pin))
            drivers = [(inst, pin) for inst, pin in nets[net]
                       if inst != "PIN" and master_of(masters, components[inst][0], inst)["pins"].get(pin) == "OUTPUT"]
            if drivers != [("%s_%s" % (island, driver), "H" if tie == "hi" else "L")]:
                failures.append("tie net %s is driven by %s, not by %s_%s alone"
                                % (net, ", ".join(" ".join(d) for d in drivers) or "nothing", island, driver))

    # scan chains from every scan input, through repeaters and flops' SI to QN
    ports = sorted(pin for (inst, pin) in pin_net if inst == "PIN" and re.fullmatch(r"scan_in\[\d+\]", pin))
    if not ports:
        raise Failure("%s: no scan_in port on a net" % arguments.layout)
    reached = set()
    for port in ports:
        pending, seen, flops = [pin_net[("PIN", port)]], set(), set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in nets[net]:
                if inst == "PIN" or master_of(masters, components[inst][0], inst)["pins"].get(pin) != "INPUT":
                    continue
                master = components[inst][0]
                if master.startswith("SDFH") and pin != "SI" or not master.startswith(("SDFH",) + REPEATERS):
                    continue
                if inst.startswith("spare_"):
                    failures.append("%s reaches the spare %s at %s" % (port, inst, pin))
                    continue
                if master.startswith("SDFH"):
                    flops.add(inst)
                outputs = [p for p, d in masters[master]["pins"].items() if d == "OUTPUT"]
                pending += [pin_net[(inst, p)] for p in outputs if (inst, p) in pin_net]
        if not flops:
            failures.append("%s reaches no scan flop" % port)
        reached |= flops
    print("CHECK %d scan inputs reach %d scan flops" % (len(ports), len(reached)))

    # masters and places as inserted
    moved = 0
    for name in sorted(expected):
        if name not in inserted:
            failures.append("%s has no %s" % (arguments.inserted, name))
            continue
        before = inserted[name]
        if before[1] not in ("FIXED", "FIRM"):
            failures.append("%s is inserted %s, not FIXED or FIRM" % (name, before[1] or "unplaced"))
        if name not in components:
            continue
        after = components[name]
        if after != before:
            moved += 1
            failures.append("%s is %s %s at ( %s %s ) %s, inserted %s %s at ( %s %s ) %s" % ((name,) + after + before))
    print("FIGURE spare_cells_changed %d" % moved)

    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, KeyError) as error:
        print("FAIL %s" % error)
        sys.exit(1)
