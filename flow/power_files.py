"""Readers for the power scripts: the sign-off's instances.tsv and report.json, the DEF, the kit's LEF and Liberty.

Every reader raises Failure with the file and line of what it cannot read, so that a script stops with a clear message
rather than with a figure from half a file.
"""

import gzip
import json
import math
import re
import tomllib

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
KINDS = ("internal", "switching", "leakage")
# LEF classes of cells that carry no logic, as in signoff/checks/floorplan.py
PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")
# threshold of an ASAP7 standard cell by the end of its name
VT_SUFFIX = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}


class Failure(Exception):
    pass


def threshold(cell):
    """(SLVT, LVT or RVT, the name without its suffix), or (None, cell) for a cell of no threshold."""
    for suffix, vt in VT_SUFFIX.items():
        if cell.endswith(suffix):
            return vt, cell[:-len(suffix)]
    return None, cell


def twin(cell, vt):
    """The name of the cell's twin at threshold vt."""
    have, base = threshold(cell)
    if have is None:
        raise Failure("%s is not an ASAP7 standard cell, so it has no threshold twin" % cell)
    return base + {value: key for key, value in VT_SUFFIX.items()}[vt]


def unit_of(instance):
    """The top-level instance that holds an instance, or top for cells at the top level."""
    return instance.split("/", 1)[0] if "/" in instance else "top"


def read_instances(path):
    """{instance: {cell, internal_w, switching_w, leakage_w, total_w}} from the sign-off's power/instances.tsv."""
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Failure("%s: the header has no column %s" % (path, ", ".join(missing)))
        where = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure("%s:%d: %d fields, the header has %d: %r" % (path, number, len(fields), len(header), line[:120]))
            instance, cell = fields[where[0]], fields[where[1]]
            if not instance or not cell:
                raise Failure("%s:%d: no instance or cell name: %r" % (path, number, line[:120]))
            row = {"cell": cell}
            for column, index in zip(COLUMNS[2:], where[2:]):
                try:
                    row[column] = float(fields[index])
                except ValueError:
                    raise Failure("%s:%d: %s of %s is not a number: %r" % (path, number, column, instance, fields[index]))
                if not math.isfinite(row[column]) or row[column] < 0 and column != "internal_w":
                    raise Failure("%s:%d: %s of %s is %s" % (path, number, column, instance, fields[index]))
            parts = row["internal_w"] + row["switching_w"] + row["leakage_w"]
            if abs(parts - row["total_w"]) > 1e-9 * max(1.0, abs(row["total_w"])) + 1e-15:
                raise Failure("%s:%d: total_w of %s is %g, its parts add to %g" % (path, number, instance, row["total_w"], parts))
            if instance in rows:
                raise Failure("%s:%d: %s is listed twice" % (path, number, instance))
            rows[instance] = row
    if not rows:
        raise Failure("%s lists no instance" % path)
    return rows


def read_figures(path, names):
    """The figures of a sign-off report.json, each of which must be there and a number."""
    try:
        with open(path) as report:
            figures = json.load(report).get("figures")
    except (OSError, ValueError) as error:
        raise Failure("%s: %s" % (path, error))
    if not isinstance(figures, dict):
        raise Failure("%s has no figures" % path)
    missing = [name for name in names
               if not isinstance(figures.get(name), (int, float)) or isinstance(figures.get(name), bool)]
    if missing:
        raise Failure("%s has no figure %s" % (path, ", ".join(missing)))
    return {name: float(figures[name]) for name in names}


def read_stated(path):
    """{macro: mW} of power.macro_mw in a limits file: the memory figure that the sign-off adds to each instance."""
    try:
        with open(path, "rb") as limits:
            stated = tomllib.load(limits).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure("%s: %s" % (path, error))
    for macro, milliwatts in stated.items():
        if not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
            raise Failure("%s: power.macro_mw.%s must be a number above zero" % (path, macro))
    return stated


def read_lef(paths):
    """{master: {class, pins: {pin: direction}}} from LEF files."""
    masters = {}
    for path in paths:
        with open(path) as lef:
            master = pin = None
            for number, line in enumerate(lef, 1):
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2 and master is None:
                    master = words[1]
                    masters[master] = {"class": None, "pins": {}}
                elif master is None:
                    continue
                elif words == ["END", master]:
                    if masters[master]["class"] is None:
                        raise Failure("%s:%d: macro %s has no CLASS" % (path, number, master))
                    master = None
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    masters[master]["pins"][pin] = None
                elif pin is not None and words == ["END", pin]:
                    pin = None
                elif words[0] == "CLASS" and pin is None and masters[master]["class"] is None:
                    masters[master]["class"] = " ".join(words[1:])
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[master]["pins"][pin] = words[1]
    if not masters:
        raise Failure("no MACRO in %s" % " ".join(paths))
    return masters


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """({instance: master}, [(net, use, [(instance or PIN, pin)])]) from the COMPONENTS and NETS of a DEF."""
    components = {}
    nets = []
    section = None
    statement = []
    with open(path) as design:
        for number, line in enumerate(design, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if statement:
                    raise Failure("%s:%d: the last statement of %s has no ;" % (path, number, section))
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    if len(words) < 3:
                        raise Failure("%s:%d: a component without a master: %r" % (path, number, line.strip()))
                    components[plain(words[1])] = words[2]
                continue
            # a net runs to the ; that ends a line; its connections come before its first +
            if words[0] == "-" and not statement:
                statement = [number, words]
            elif statement:
                statement[1].extend(words)
            else:
                raise Failure("%s:%d: not inside a net: %r" % (path, number, line.strip()))
            if words[-1] == ";":
                start, tokens = statement
                statement = []
                if len(tokens) < 2:
                    raise Failure("%s:%d: a net without a name" % (path, start))
                connections = []
                use = "SIGNAL"
                index = 2
                while index < len(tokens) and tokens[index] == "(":
                    if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                        raise Failure("%s:%d: cannot read the connections of %s" % (path, start, plain(tokens[1])))
                    connections.append((plain(tokens[index + 1]), tokens[index + 2]))
                    index += 4
                for at in range(index, len(tokens) - 1):
                    if tokens[at] == "+" and tokens[at + 1] == "USE":
                        use = tokens[at + 2]
                nets.append((plain(tokens[1]), use, connections))
    if not components or not nets:
        raise Failure("%s has no %s" % (path, "COMPONENTS" if not components else "NETS"))
    return components, nets


def clock_drivers(components, nets, masters):
    """The instances that drive a net which the DEF marks USE CLOCK, by the LEF direction of their pin on it."""
    drivers = {}
    for net, use, connections in nets:
        if use != "CLOCK":
            continue
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = components.get(instance)
            if master is None:
                raise Failure("clock net %s names %s, which is not a component of the DEF" % (net, instance))
            if master not in masters:
                raise Failure("no LEF names %s, the master of %s on clock net %s" % (master, instance, net))
            direction = masters[master]["pins"].get(pin)
            if direction is None:
                raise Failure("the LEF of %s has no direction for pin %s (%s on clock net %s)" % (master, pin, instance, net))
            if direction in ("OUTPUT", "INOUT"):
                drivers[instance] = net
    return drivers


# Liberty: every statement is a group "name (args) {", a simple attribute "name : value ;" or a complex attribute
# "name (args) ;". A newline ends a simple attribute that has no ;.
TOKEN = re.compile(r'"[^"]*"|\n|[^\s"(){}:;,]+|[(){}:;,]')


def open_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def numbers(text, path, cell):
    try:
        values = [float(value) for value in text.replace('"', " ").replace(",", " ").split()]
    except ValueError:
        values = []
    if not values:
        raise Failure("%s: cell %s has a value that is not a number: %r" % (path, cell, text[:80]))
    return values


def read_liberty(paths, tables=True):
    """{cell: {sequential, clock_gate, leakage, internal}} from Liberty files.

    sequential: the cell has an ff or latch group, the timer's register; clock_gate: clock_gating_integrated_cell.
    leakage: cell_leakage_power, else the mean of its leakage_power values, in the library's unit; internal: the mean
    over the table points of every rise_power, fall_power and power table of its internal_power groups. With
    tables False only the flags are read, and much faster."""
    cells = {}
    for path in paths:
        text = open_text(path)
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
        text = text.replace("\\\r\n", " ").replace("\\\n", " ")
        if not tables:
            read_flags(text, path, cells)
            continue
        tokens = TOKEN.findall(text)
        stack = []  # (group, name of the cell or None)
        cell = None
        unit = None
        index, count = 0, len(tokens)
        line = 1
        while index < count:
            token = tokens[index]
            if token == "\n":
                line += 1
                index += 1
                continue
            if token == "}":
                if not stack:
                    raise Failure("%s:%d: } without a group" % (path, line))
                group = stack.pop()
                if group == "cell":
                    cell = None
                index += 1
                continue
            if token == ";":
                index += 1
                continue
            name = token
            index += 1
            while index < count and tokens[index] == "\n":
                line += 1
                index += 1
            if index >= count:
                raise Failure("%s:%d: the file ends after %s" % (path, line, name))
            if tokens[index] == ":":
                value = []
                index += 1
                while index < count and tokens[index] not in (";", "\n", "}"):
                    value.append(tokens[index])
                    index += 1
                value = " ".join(value).strip('"')
                if name == "leakage_power_unit" and len(stack) == 1:
                    unit = value
                elif cell is not None:
                    if name == "cell_leakage_power" and stack[-1] == "cell":
                        cells[cell]["cell_leakage"] = numbers(value, path, cell)[0]
                    elif name == "value" and stack[-1] == "leakage_power":
                        cells[cell]["leakages"].extend(numbers(value, path, cell)[:1])
                    elif name == "clock_gating_integrated_cell":
                        cells[cell]["clock_gate"] = True
                continue
            if tokens[index] != "(":
                raise Failure("%s:%d: cannot read %s %s" % (path, line, name, tokens[index]))
            depth, start = 1, index + 1
            index += 1
            while index < count and depth:
                if tokens[index] == "(":
                    depth += 1
                elif tokens[index] == ")":
                    depth -= 1
                elif tokens[index] == "\n":
                    line += 1
                index += 1
            arguments = [token for token in tokens[start:index - 1] if token not in (",", "\n")]
            while index < count and tokens[index] == "\n":
                line += 1
                index += 1
            if index < count and tokens[index] == "{":
                index += 1
                if name == "cell" and len(stack) == 1:
                    cell = arguments[0].strip('"') if arguments else None
                    if cell is None:
                        raise Failure("%s:%d: a cell without a name" % (path, line))
                    cells[cell] = {"file": path, "unit": unit, "sequential": False, "clock_gate": False,
                                   "cell_leakage": None, "leakages": [], "sum": 0.0, "points": 0}
                elif cell is not None and name in ("ff", "latch", "ff_bank", "latch_bank"):
                    cells[cell]["sequential"] = True
                stack.append(name)
                continue
            # a complex attribute
            if cell is not None and name == "values" and len(stack) >= 2 and stack[-2] == "internal_power" \
                    and stack[-1] in ("rise_power", "fall_power", "power"):
                values = numbers(" ".join(arguments), path, cell)
                cells[cell]["sum"] += sum(values)
                cells[cell]["points"] += len(values)
        if stack:
            raise Failure("%s: the file ends inside %s" % (path, " ".join(stack)))
    for name, cell in cells.items():
        if "flags_only" in cell:
            continue
        leakage = cell.pop("cell_leakage")
        leakages = cell.pop("leakages")
        cell["leakage"] = leakage if leakage is not None else (sum(leakages) / len(leakages) if leakages else None)
        cell["internal"] = cell["sum"] / cell["points"] if cell["points"] else None
    return cells


FLAG_GROUP = re.compile(r"^\s*(cell|ff|latch|ff_bank|latch_bank)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{"
                        r"|^\s*clock_gating_integrated_cell\s*:", re.M)


def read_flags(text, path, cells):
    """The sequential and clock-gate flags of each cell, from the group headers alone."""
    cell = None
    for match in FLAG_GROUP.finditer(text):
        if match.group(1) == "cell":
            cell = match.group(2).strip()
            cells[cell] = {"file": path, "sequential": False, "clock_gate": False, "flags_only": True}
        elif cell is None:
            raise Failure("%s: %s outside a cell" % (path, match.group(0).strip()))
        elif match.group(1):
            cells[cell]["sequential"] = True
        else:
            cells[cell]["clock_gate"] = True
