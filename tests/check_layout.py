#!/usr/bin/env python3
"""Holds a placed pdnp layout and the flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.3
ASPECT_TOLERANCE = 0.01
HALO_UM = 2.0
CHAINS = 16
FAMILY_CHAINS = 14
FAMILY = ("clk_qtr", "clk_half", "clk_sym")
TOP_SIGNAL_LAYER = 7

# port pattern, edge, and the stretch of that edge as shares of its length
PIN_SIDES = [
    (r"clk_sym", "west", 0.40, 0.60),
    (r"clk_ring|rst_sym_n|rst_ring_n", "west", 0.0, 1.0),
    (r"smp_.*|ring_.*|scan_.*", "west", 0.0, 1.0),
    (r"llr_.*", "east", 0.0, 1.0),
    (r"clk_wr|rst_wr_n", "north", 0.0, 1.0),
    (r"wr_in\[\d+\]", "north", 1 / 3, 2 / 3),
    (r"wr_out\[\d+\]", "south", 1 / 3, 2 / 3),
]
ORIENTATIONS = {"N": "R0", "FN": "MY"}


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    master["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] in masters and masters[words[1]] is master:
                        master = None
    return masters


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = {"path": path}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Failure("%s has no UNITS line" % path)
    dbu = float(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise Failure("%s has no rectangular DIEAREA" % path)
    layout["die"] = tuple(int(value) / dbu for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / dbu, int(y) / dbu, (int(x) + int(count_x) * int(step_x)) / dbu, int(y) / dbu))
    layout["rows"] = rows

    components = {}
    for words in statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        component = {"master": words[2], "placed": False, "orient": None, "halo": None, "location": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["placed"] = True
                component["location"] = (int(words[index + 2]) / dbu, int(words[index + 3]) / dbu)
                component["orient"] = words[index + 5]
            elif word == "HALO":
                values = words[index + 1:index + 5]
                if values and values[0] == "SOFT":
                    values = words[index + 2:index + 6]
                component["halo"] = tuple(int(value) / dbu for value in values)
        components[unescape(words[1])] = component
    layout["components"] = components

    pins = {}
    for words in statements(text, "PINS"):
        if words[0] != "-":
            continue
        pin = {"direction": None, "layers": [], "location": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER") and pin["location"] is None:
                pin["location"] = (int(words[index + 2]) / dbu, int(words[index + 3]) / dbu)
        pins[unescape(words[1])] = pin
    layout["pins"] = pins

    nets = {}
    for words in statements(text, "NETS"):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        nets[unescape(words[1])] = connections
    layout["nets"] = nets
    return layout


def core_box(layout):
    rows = layout["rows"]
    if not rows:
        raise Failure("%s has no rows" % layout["path"])
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows) + 0.27)


def check_outline(start, masters, report):
    x0, y0, x1, y1 = core_box(start)
    width, height = x1 - x0, y1 - y0
    area = 0.0
    for name, component in start["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Failure("no LEF for %s of %s" % (component["master"], name))
        if master["class"] in ("CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST", "CORE SPACER"):
            continue
        area += master["size"][0] * master["size"][1]
    utilization = area / (width * height)
    report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           "%.2f%% of a %.2f x %.2f um core (target %.0f%%)" % (100 * utilization, width, height, 100 * UTILIZATION))
    report("aspect", abs(width / height - ASPECT) <= ASPECT_TOLERANCE, "width over height %.3f (target %.1f)" % (width / height, ASPECT))


def macros_of(layout, masters):
    found = {}
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Failure("no LEF for %s of %s" % (component["master"], name))
        if master["class"].startswith("BLOCK"):
            found[name] = (component, master)
    return found


def box_of(component, master):
    x, y = component["location"]
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_macros(placed, masters, report):
    macros = macros_of(placed, masters)
    report("macro count", len(macros) == 6, "%d macros" % len(macros))
    x0, y0, x1, y1 = core_box(placed)
    boxes = {name: box_of(component, master) for name, (component, master) in macros.items()}
    for name, (component, master) in sorted(macros.items()):
        orient = component["orient"]
        report("macro orientation", orient in ORIENTATIONS, "%s is %s" % (name, ORIENTATIONS.get(orient, orient)))
        box = boxes[name]
        # pins lie on the west edge of the unturned macro; room runs to the next macro or the core edge
        beside = [other for other_name, other in boxes.items() if other_name != name and other[1] < box[3] and box[1] < other[3]]
        if orient == "N":
            room = box[0] - max([x0] + [other[2] for other in beside if other[2] <= box[0]])
        elif orient == "FN":
            room = min([x1] + [other[0] for other in beside if other[0] >= box[2]]) - box[2]
        else:
            room = 0.0
        report("macro pins face logic", room >= 8.0, "%s has %.1f um beside its pins" % (name, room))

        halo = component["halo"]
        report("keep-out", halo is not None and min(halo) >= HALO_UM,
               "%s halo %s" % (name, "none" if halo is None else " ".join("%.1f" % value for value in halo)))
        keep_out = (box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM)
        crowding = [row for row in placed["rows"] if overlaps((row[0], row[1], row[2], row[1] + 0.27), keep_out)]
        report("keep-out", not crowding, "%s has %d rows inside its keep-out" % (name, len(crowding)))


def edge_of(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(placed, report):
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    wrong = []
    checked = 0
    for name, pin in sorted(placed["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = next((rule for rule in PIN_SIDES if re.fullmatch(rule[0], name)), None)
        if rule is None:
            wrong.append("%s has no side rule" % name)
            continue
        if pin["location"] is None:
            wrong.append("%s is not placed" % name)
            continue
        checked += 1
        edge = edge_of(pin["location"], die)
        along = (pin["location"][1] - die[1]) / height if edge in ("west", "east") else (pin["location"][0] - die[0]) / width
        if edge != rule[1] or not rule[2] - 0.005 <= along <= rule[3] + 0.005:
            wrong.append("%s on the %s edge at %.2f of it, wanted %s %.2f to %.2f" % (name, edge, along, rule[1], rule[2], rule[3]))
    report("pin sides", not wrong and checked > 0, "; ".join(wrong[:5]) if wrong else "%d signal pins on their edges" % checked)


def read_clock_sources(sdc_path):
    with open(sdc_path) as handle:
        text = handle.read().replace("\\\n", " ")
    sources = {}
    for match in re.finditer(r"create_clock\s+-name\s+(\S+).*?\[get_ports\s+\{?([^\]\}]+)\}?\]", text):
        sources[("port", match.group(2).strip())] = match.group(1)
    for match in re.finditer(r"create_generated_clock\s+-name\s+(\S+).*?\[get_pins\s+\{?([^\]\}]+)\}?\]", text):
        sources[("pin", match.group(2).strip())] = match.group(1)
    if not sources:
        raise Failure("%s names no clock" % sdc_path)
    return sources


class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        self.port_direction = {name: pin["direction"] for name, pin in layout["pins"].items()}
        for net, connections in layout["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if self.is_output(inst, pin):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        component = self.layout["components"].get(inst)
        if component is None:
            raise Failure("net names unknown instance %s" % inst)
        master = self.masters.get(component["master"])
        if master is None:
            raise Failure("no LEF for %s" % component["master"])
        return master

    def is_output(self, inst, pin):
        if inst == "PIN":
            return self.port_direction.get(pin) == "INPUT"
        info = self.master(inst)["pins"].get(pin)
        if info is None:
            raise Failure("%s has no pin %s" % (inst, pin))
        return info["direction"] == "OUTPUT"

    def repeater(self, inst):
        """Input pin of a buffer or inverter, else None."""
        if inst == "PIN":
            return None
        master = self.master(inst)
        name = self.layout["components"][inst]["master"]
        if name.startswith(("ICG", "SDF", "DFF", "DHL", "DLL")):
            return None
        signal = {pin: info for pin, info in master["pins"].items() if info["use"] not in ("POWER", "GROUND")}
        inputs = [pin for pin, info in signal.items() if info["direction"] == "INPUT"]
        outputs = [pin for pin, info in signal.items() if info["direction"] == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0], outputs[0]
        return None

    def source(self, net):
        """The port or inner output pin behind buffers and inverters."""
        for _ in range(1000):
            driver = self.driver.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return ("port", pin)
            through = self.repeater(inst)
            if through is None or (inst, through[0]) not in self.net_of:
                return ("pin", inst, pin)
            net = self.net_of[(inst, through[0])]
        raise Failure("loop of buffers behind net %s" % net)

    def reached(self, net):
        """Pins and ports that a net reaches through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                through = self.repeater(inst)
                if through is not None and (inst, through[1]) in self.net_of:
                    pending.append(self.net_of[(inst, through[1])])
                else:
                    found.append((inst, pin))
        return found


def check_chains(placed, masters, sdc_path, report):
    netlist = Netlist(placed, masters)
    clock_sources = read_clock_sources(sdc_path)
    flops = sorted(name for name, component in placed["components"].items() if component["master"].startswith("SDFH"))
    plain = sorted(name for name, component in placed["components"].items() if component["master"].startswith(("DFF", "SDFL")))
    report("scan flops", bool(flops) and not plain, "%d scan flops, %d without scan%s" % (len(flops), len(plain), (": " + plain[0]) if plain else ""))

    domain = {}
    unknown = []
    for flop in flops:
        source = netlist.source(netlist.net_of.get((flop, "CLK")))
        if source is None:
            unknown.append(flop)
            continue
        key = ("port", source[1]) if source[0] == "port" else ("pin", "%s/%s" % (source[1], source[2]))
        if key not in clock_sources:
            unknown.append(flop)
            continue
        domain[flop] = clock_sources[key]
    report("clock domains", not unknown, "%d flops without a known clock%s" % (len(unknown), (", first " + unknown[0]) if unknown else ""))

    enable = set()
    for flop in flops:
        source = netlist.source(netlist.net_of.get((flop, "SE")))
        if source == ("port", "scan_en"):
            enable.add(flop)
    report("scan enable", len(enable) == len(flops), "%d of %d scan enables reach scan_en" % (len(enable), len(flops)))

    chained = {}
    problems = []
    for chain in range(CHAINS):
        port_in = "scan_in[%d]" % chain
        net = netlist.net_of.get(("PIN", port_in))
        order = []
        ended = False
        for _ in range(len(flops) + 1):
            if net is None:
                problems.append("chain %d breaks after %d flops" % (chain, len(order)))
                break
            targets = netlist.reached(net)
            scan_inputs = [(inst, pin) for inst, pin in targets if pin == "SI" and inst in domain]
            outputs = [pin for inst, pin in targets if inst == "PIN" and pin.startswith("scan_out")]
            if outputs and not scan_inputs:
                if outputs != ["scan_out[%d]" % chain]:
                    problems.append("chain %d ends on %s" % (chain, ", ".join(outputs)))
                ended = True
                break
            if len(scan_inputs) != 1 or outputs:
                problems.append("chain %d forks after %d flops" % (chain, len(order)))
                break
            flop = scan_inputs[0][0]
            if flop in chained:
                problems.append("%s sits in chains %d and %d" % (flop, chained[flop], chain))
                break
            chained[flop] = chain
            order.append(flop)
            net = netlist.net_of.get((flop, "QN"))
        if not ended:
            continue

        domains = [domain[flop] for flop in order]
        segments = [name for index, name in enumerate(domains) if index == 0 or domains[index - 1] != name]
        if chain < FAMILY_CHAINS:
            if len(segments) != len(set(segments)) or not set(segments) <= set(FAMILY):
                problems.append("chain %d runs through %s" % (chain, " ".join(segments)))
        else:
            wanted = "clk_wr" if chain == FAMILY_CHAINS else "clk_ring"
            if segments != [wanted]:
                problems.append("chain %d runs through %s, wanted %s alone" % (chain, " ".join(segments), wanted))
        if order:
            last = order[-1]
            source = netlist.source(netlist.net_of.get((last, "D")))
            if source is not None and (source[0] == "port" or domain.get(source[1], domain[last]) != domain[last]):
                problems.append("chain %d ends on %s, whose data come from %s" % (chain, last, source[1]))
    missing = [flop for flop in flops if flop not in chained]
    if missing:
        problems.append("%d flops in no chain, first %s" % (len(missing), missing[0]))
    for name in FAMILY:
        present = [chain for chain in range(FAMILY_CHAINS) if any(chained.get(flop) == chain for flop in flops if domain.get(flop) == name)]
        if any(domain.get(flop) == name for flop in flops) and len(present) != FAMILY_CHAINS:
            problems.append("%s reaches %d of the %d family chains" % (name, len(present), FAMILY_CHAINS))
    report("scan chains", not problems, "; ".join(problems[:5]) if problems else
           "%d chains hold all %d flops, one segment for each domain" % (CHAINS, len(flops)))


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def check_layers(placed, settings_path, grid_path, report):
    with open(settings_path) as handle:
        settings = handle.read()
    ranges = dict(re.findall(r"^set (signal_layers|clock_layers) M\d+-M(\d+)\s*$", settings, re.M))
    for kind in ("signal_layers", "clock_layers"):
        top = int(ranges[kind]) if kind in ranges else None
        report("routing layers", top is not None and top <= TOP_SIGNAL_LAYER,
               "%s end on %s" % (kind, "M%d" % top if top else "no layer the settings give"))
    high = ["%s on %s" % (name, layer) for name, pin in placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")
            for layer in pin["layers"] if (layer_number(layer) or 0) > TOP_SIGNAL_LAYER]
    report("routing layers", not high, "; ".join(high[:5]) if high else "signal pins on M%d or lower" % TOP_SIGNAL_LAYER)
    with open(grid_path) as handle:
        grid = handle.read()
    report("routing layers", re.search(r"define_pdn_grid -name core .*-pins M9", grid) is not None
           and re.search(r"add_pdn_stripe -grid core -layer M8", grid) is not None, "M8 and M9 mesh with M9 supply pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", required=True, help="DEF after the scan chains are stitched")
    parser.add_argument("--sdc", default="constraints/pdnp_func.sdc")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--grid", default="flow/pdn.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    arguments = parser.parse_args()

    failures = []
    passes = []

    def report(rule, passed, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", rule, detail))
        (passes if passed else failures).append(rule)

    try:
        lefs = [os.path.join(arguments.platform, "lef", "asap7_tech_1x_201209.lef")]
        lefs += sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += [os.path.join(arguments.platform, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeregfile_64x64")]
        masters = read_lef(lefs)
        start = read_def(arguments.start)
        placed = read_def(arguments.placed)
        check_outline(start, masters, report)
        check_macros(placed, masters, report)
        check_pins(placed, report)
        check_chains(placed, masters, arguments.sdc, report)
        check_layers(placed, arguments.settings, arguments.grid, report)
    except (Failure, OSError, KeyError, ValueError, IndexError) as error:
        report("check ran", False, "%s: %s" % (type(error).__name__, error))

    print("%d passed, %d failed" % (len(passes), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
