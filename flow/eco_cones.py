#!/usr/bin/env python3
"""Compare two synthesized netlists of one design and write the logic that a functional ECO must add.

Every net gets a structural signature: a register, macro or port output is named by its instance and pin, a gate
output by the gate's function and the signatures of its inputs. A register, macro input or output port of the new
netlist whose input signature is not found in the old netlist has a changed cone. Its fan-in in the new netlist is
copied back to the nets whose signature the old netlist already has; those nets are reused.
"""
import argparse
import collections
import hashlib
import json
import re
import sys

INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s+\($")
CONNECTION = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
PORT = re.compile(r"^\s+(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);$")
CELL_BASE = re.compile(r"^(.*?)(x\d+\w*)?_ASAP7_75t_(L|R|SL)$")


class Failure(Exception):
    pass


def read_directions(lef_files):
    """Pin directions of every cell and macro, from their LEF views."""
    directions = collections.defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_netlist(path):
    """Ports and instances of a flat structural netlist."""
    ports = {}
    instances = {}
    current = None
    for number, line in enumerate(open(path), 1):
        match = PORT.match(line)
        if match and current is None:
            direction, _, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "wire", "input", "output"):
            current = (match.group(2).lstrip("\\"), match.group(1), {})
            continue
        if current is not None:
            if line.strip() == ");":
                instances[current[0]] = (current[1], current[2])
                current = None
                continue
            match = CONNECTION.match(line)
            if not match:
                raise Failure("%s:%d: unparsed line '%s'" % (path, number, line.rstrip()))
            pin, net = match.group(1), match.group(2).strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    current[2]["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            elif ":" in net:
                raise Failure("%s:%d: a part-select connection is not read '%s'" % (path, number, line.rstrip()))
            else:
                current[2][pin] = net.lstrip("\\").strip() if net else None
    if current is not None:
        raise Failure("%s: the netlist ends inside instance %s" % (path, current[0]))
    if not instances:
        raise Failure("%s holds no instance" % path)
    return ports, instances


def layout_instances(path):
    """Names of the components of a DEF, with the escapes of the database taken out."""
    names = set()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.startswith("    - "):
            names.add(line.split()[1].replace("\\", ""))
    if not names:
        raise Failure("%s has no components" % path)
    return names


def cell_kind(cell):
    match = CELL_BASE.match(cell)
    return match.group(1) if match else cell


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if cell not in directions:
                raise Failure("%s: cell %s of %s has no LEF view" % (path, cell, name))
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = directions[cell].get(pin)
                if direction is None:
                    raise Failure("%s: %s has no pin %s" % (path, cell, pin))
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise Failure("%s: net %s has two drivers" % (path, net))
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.signatures = {}

    def is_register(self, name):
        return cell_kind(self.instances[name][0]).startswith(("DFF", "SDF"))

    def is_boundary(self, name):
        """Instances whose outputs start a cone: registers, macros, clock gates."""
        cell = self.instances[name][0]
        kind = cell_kind(cell)
        return self.is_register(name) or kind.startswith("ICG") or not cell.endswith(("_L", "_R", "_SL"))

    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.signatures:
                stack.pop()
                continue
            text = self._leaf(top)
            if text is None:
                name, pin = self.driver[top]
                cell, pins = self.instances[name]
                inputs = sorted((p, n) for p, n in pins.items() if self.directions[cell][p] != "OUTPUT")
                missing = [n for _, n in inputs if n is not None and n not in self.signatures]
                if missing:
                    stack.extend(missing)
                    if len(stack) > 10 * len(self.instances):
                        raise Failure("%s: a loop of logic through net %s" % (self.path, top))
                    continue
                parts = [cell_kind(cell), pin] + ["%s=%s" % (p, self.signatures[n] if n else "open") for p, n in inputs]
                text = "gate " + " ".join(parts)
            self.signatures[top] = hashlib.sha1(text.encode()).hexdigest()[:20]
            stack.pop()
        return self.signatures[net]

    def _leaf(self, net):
        if net in ("1'b0", "1'h0"):
            return "constant 0"
        if net in ("1'b1", "1'h1"):
            return "constant 1"
        if self.ports.get(net) == "input":
            return "port " + net
        if net not in self.driver:
            return "undriven " + net
        name, pin = self.driver[net]
        cell = self.instances[name][0]
        kind = cell_kind(cell)
        if kind.startswith("TIE"):
            return "constant " + ("1" if kind == "TIEHI" else "0")
        if self.is_boundary(name):
            return "output %s %s" % (name, pin)
        return None

    def reads(self, net, leaves):
        """Whether the logic cone of net reaches one of the nets in leaves."""
        seen = set()
        pending = [net]
        while pending:
            top = pending.pop()
            if top in leaves:
                return True
            if top in seen or top not in self.driver:
                continue
            seen.add(top)
            name, _ = self.driver[top]
            if self.is_boundary(name):
                continue
            cell, pins = self.instances[name]
            pending.extend(n for p, n in pins.items() if n and self.directions[cell][p] != "OUTPUT")
        return False

    def endpoints(self):
        """Each input pin of a register, macro or clock gate, and each output port, with its net."""
        points = {}
        for name, (cell, pins) in self.instances.items():
            if not self.is_boundary(name):
                continue
            for pin, net in pins.items():
                if self.directions[cell][pin] != "OUTPUT":
                    points["%s/%s" % (name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[port] = port
        return points


def write_cut(netlist, path, module="cut", extra_inputs=(), keep_outputs=None):
    """The netlist's logic between its boundaries: every register, macro and clock gate output becomes an input
    port named after its pin, and every input pin of those and every output port becomes an output port."""
    def name(text):
        return "\\" + re.sub(r"\s", "_", text) + " "

    inputs = {}
    outputs = {}
    for inst, (cell, pins) in netlist.instances.items():
        if not netlist.is_boundary(inst):
            continue
        for pin, net in pins.items():
            if net is None:
                continue
            if netlist.directions[cell][pin] == "OUTPUT":
                inputs[net] = "q:%s/%s" % (inst, pin)
            else:
                outputs["d:%s/%s" % (inst, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            outputs["o:" + port] = port
    if keep_outputs is not None:
        outputs = {port: net for port, net in outputs.items() if port in keep_outputs}
    spare = sorted(set(extra_inputs) - set(inputs.values()))
    for port in spare:
        inputs["spare:" + port] = port
    with open(path, "w") as handle:
        ports = [name(p) for p in sorted(set(inputs.values()))] + [name(p) for p in sorted(outputs)]
        ports += [name("i:" + p) for p, d in netlist.ports.items() if d == "input"]
        handle.write("module %s(%s);\n" % (module, ", ".join(ports)))
        for port in sorted(set(inputs.values())):
            handle.write("  input %s;\n" % name(port))
        for port, direction in netlist.ports.items():
            if direction == "input":
                handle.write("  input %s;\n" % name("i:" + port))
        for port in sorted(outputs):
            handle.write("  output %s;\n" % name(port))

        def net_name(net):
            if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
                return net
            if net in inputs:
                return name(inputs[net])
            if netlist.ports.get(net) == "input":
                return name("i:" + net)
            return name("n:" + net)

        wires = set()
        for inst, (cell, pins) in netlist.instances.items():
            if netlist.is_boundary(inst):
                continue
            for net in pins.values():
                if net is not None:
                    wires.add(net_name(net))
        for port, net in outputs.items():
            wires.add(net_name(net))
        for wire in sorted(wires):
            if not wire.startswith("1'") and not wire.startswith("\\q:") and not wire.startswith("\\i:"):
                handle.write("  wire %s;\n" % wire)
        for inst, (cell, pins) in sorted(netlist.instances.items()):
            if netlist.is_boundary(inst):
                continue
            connections = ", ".join(".%s(%s)" % (pin, net_name(net)) for pin, net in sorted(pins.items()) if net)
            handle.write("  %s %s(%s);\n" % (cell, name("g:" + inst), connections))
        for port, net in sorted(outputs.items()):
            handle.write("  assign %s = %s;\n" % (name(port), net_name(net)))
        handle.write("endmodule\n")


def write_splice(old_path, old, patch, path):
    """The old netlist with the new logic spliced in as the layout will receive it, for a proof."""
    def net_of(net):
        source = patch["reused_nets"].get(net)
        if source is None:
            return "eco_net_" + net.strip("_")
        if "port" in source:
            return source["port"]
        if "instance" in source:
            return old.instances[source["instance"]][1][source["pin"]]
        raise Failure("splice: constant source for %s" % net)

    changed = {}
    for endpoint in patch["changed_endpoints"]:
        if endpoint["kind"] != "new" and "/" in endpoint["point"]:
            instance, pin = endpoint["point"].rsplit("/", 1)
            changed.setdefault(instance, {})[pin] = net_of(endpoint["net"])
    lines = []
    current = None
    for line in open(old_path).read().split("\n"):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "wire", "input", "output"):
            current = match.group(2).lstrip("\\")
        if current in changed:
            connection = CONNECTION.match(line)
            if connection and connection.group(1) in changed[current]:
                comma = "," if line.rstrip().endswith(",") else ""
                line = "    .%s(%s)%s" % (connection.group(1), changed[current][connection.group(1)], comma)
        if line.strip() == ");":
            current = None
        lines.append(line)
    text = "\n".join(lines)
    wires = set()
    added = []
    for prefix, entries in (("eco_", patch["gates"]), ("", patch["new_instances"])):
        for name, entry in sorted(entries.items()):
            pins = []
            for pin, net in sorted(entry["pins"].items()):
                if net is None:
                    continue
                mapped = net_of(net)
                if mapped.startswith("eco_net_"):
                    wires.add(mapped)
                pins.append(".%s(%s)" % (pin, mapped))
            added.append("  %s \\%s%s  (%s);" % (entry["cell"], prefix, name, ", ".join(pins)))
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(added) + "\n" + text[end:]
    first_wire = text.index("  wire ")
    text = text[:first_wire] + "".join("  wire %s;\n" % wire for wire in sorted(wires)) + text[first_wire:]
    open(path, "w").write(text)


def tcl_word(text):
    return "{" + text + "}"


def odb_name(text):
    """A flat name as the layout database spells it, with its dividers and brackets escaped."""
    return "{" + re.sub(r"([/\[\]])", r"\\\1", text) + "}"


def write_tcl(path, new, changed, points, registers, gates, sources, directions):
    """Lists for the layout script: each net of the new logic as a new net, an old pin, a port or a constant."""
    def token(net):
        if net in sources:
            source = sources[net]
            if "port" in source:
                return "port " + tcl_word(source["port"])
            if "instance" in source:
                return "pin %s %s" % (odb_name(source["instance"]), source["pin"])
            return "constant " + source["constant"]
        if net.startswith("1'"):
            return "constant " + net[-1]
        return "net " + tcl_word(net)

    def connections(cell, pins):
        words = []
        for pin, net in sorted(pins.items()):
            if net is not None:
                words.append("%s {%s}" % (pin, token(net)))
        return " ".join(words)

    with open(path, "w") as handle:
        handle.write("set eco_gates {\n")
        for name, (cell, pins) in sorted(gates.items()):
            handle.write("  {%s %s {%s}}\n" % (tcl_word(name), cell, connections(cell, pins)))
        handle.write("}\nset eco_registers {\n")
        for name in registers:
            cell, pins = new.instances[name]
            handle.write("  {%s %s {%s}}\n" % (odb_name(name), cell, connections(cell, pins)))
        handle.write("}\nset eco_endpoints {\n")
        for point, kind in changed:
            if kind == "new":
                continue
            instance, pin = point.rsplit("/", 1) if "/" in point else ("", point)
            handle.write("  {%s %s {%s}}\n" % (odb_name(instance), pin, token(points[point])))
        handle.write("}\n")


def cut_ports(netlist):
    """Input and output names of the netlist's cut."""
    inputs, outputs = set(), set()
    for inst, (cell, pins) in netlist.instances.items():
        if not netlist.is_boundary(inst):
            continue
        for pin, net in pins.items():
            if net is None:
                continue
            if netlist.directions[cell][pin] == "OUTPUT":
                inputs.add("q:%s/%s" % (inst, pin))
            else:
                outputs.add("d:%s/%s" % (inst, pin))
    outputs |= {"o:" + port for port, direction in netlist.ports.items() if direction == "output"}
    return inputs, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layout", required=True, help="DEF of the layout that the ECO starts from")
    parser.add_argument("--changed", required=True, help="endpoints whose function differs, one a line")
    parser.add_argument("--patch", required=True, help="JSON file of the logic to add")
    parser.add_argument("--tcl", required=True, help="the same as Tcl lists for the layout script")
    parser.add_argument("--splice", help="the old netlist with the new logic, for a proof")
    args = parser.parse_args()
    try:
        directions = read_directions(args.lef)
        old = Netlist(args.old, directions)
        new = Netlist(args.new, directions)
    except Failure as failure:
        print("FAIL %s" % failure)
        return 1

    # Nets of the old netlist by signature. Only a net whose driver the layout still holds can be
    # reused.
    placed = layout_instances(args.layout)
    old_by_signature = {}
    for net in list(old.driver) + [port for port, direction in old.ports.items() if direction == "input"]:
        if net in old.driver and old.driver[net][0] not in placed:
            continue
        # The layout's repair rebuffers with inverters, which can leave a gate of the old netlist with
        # its input inverted and its loads moved to a new tree, so only the outputs of registers,
        # macros and clock gates, and the ports, name the same signal in the layout as in the netlist.
        if net in old.driver and not old.is_boundary(old.driver[net][0]):
            continue
        old_by_signature.setdefault(old.signature(net), net)

    old_points = old.endpoints()
    new_points = new.endpoints()
    new_instances = sorted(name for name in new.instances if name not in old.instances and new.is_boundary(name))
    gone_instances = sorted(name for name in old.instances if name not in new.instances and old.is_boundary(name))
    removed = sorted(set(old_points) - set(new_points))

    # Endpoints whose function changed: those that the equivalence check of the two netlists finds different,
    # the inputs of new registers, and every endpoint that reads a new register. The proof of the final
    # netlist against the new RTL shows that no other endpoint changed.
    listed = set()
    for line in open(args.changed):
        line = line.split("#")[0].strip()
        if line:
            if line not in new_points:
                raise Failure("%s: changed endpoint %s is not in the new netlist" % (args.changed, line))
            listed.add(line)
    new_outputs = set()
    for name in new_instances:
        cell, pins = new.instances[name]
        new_outputs |= {net for pin, net in pins.items() if net and directions[cell][pin] == "OUTPUT"}
    changed = []
    for point, net in sorted(new_points.items()):
        if net is None:
            continue
        if point not in old_points:
            changed.append((point, "new"))
        elif point in listed:
            changed.append((point, "different"))
        elif new.reads(net, new_outputs):
            changed.append((point, "reads new"))
    if not changed:
        raise Failure("no endpoint changed")

    # the new logic: fan-in of every changed endpoint down to nets the old netlist has
    gates = {}
    reused = {}
    pending = [new_points[point] for point, _ in changed if new_points[point]]
    while pending:
        net = pending.pop()
        if net in reused or (net in new.driver and new.driver[net][0] in gates):
            continue
        signature = new.signature(net)
        if signature in old_by_signature:
            reused[net] = old_by_signature[signature]
            continue
        if net not in new.driver:
            if new.ports.get(net) == "input":
                raise Failure("input port %s has no net in the old netlist" % net)
            raise Failure("net %s of the new netlist has no driver and no old twin" % net)
        name, _ = new.driver[net]
        if new.is_boundary(name):
            if name in old.instances:
                raise Failure("%s drives %s, whose signature the old netlist lacks" % (name, net))
            # a new register or macro: its output is a new net, its inputs are endpoints of their own
            continue
        cell, pins = new.instances[name]
        gates[name] = (cell, pins)
        for pin, pin_net in pins.items():
            if pin_net is not None and directions[cell][pin] != "OUTPUT":
                pending.append(pin_net)

    # where an old net that is reused comes from, so that the layout can find it after its own repair
    sources = {}
    for net, old_net in reused.items():
        if old.ports.get(old_net) == "input":
            sources[net] = {"port": old_net}
        elif old_net in old.driver:
            # load pins carry the same signal where the layout's repair replaced the driver
            sources[net] = {"instance": old.driver[old_net][0], "pin": old.driver[old_net][1],
                            "cell": old.instances[old.driver[old_net][0]][0]}
        else:
            sources[net] = {"constant": old_net}

    patch = {
        "old": args.old,
        "new": args.new,
        "changed_endpoints": [{"point": point, "kind": kind, "net": new_points[point]} for point, kind in changed],
        "removed_endpoints": removed,
        "new_instances": {name: {"cell": new.instances[name][0], "pins": new.instances[name][1]}
                          for name in new_instances},
        "gone_instances": gone_instances,
        "gates": {name: {"cell": cell, "pins": pins} for name, (cell, pins) in sorted(gates.items())},
        "reused_nets": sources,
    }
    with open(args.patch, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    write_tcl(args.tcl, new, changed, new_points, new_instances, gates, sources, directions)
    if args.splice:
        write_splice(args.old, old, patch, args.splice)
    kinds = collections.Counter(cell_kind(cell) for cell, _ in gates.values())
    print("ECO endpoints changed: %d (%d new), removed: %d" % (len(changed), sum(1 for _, k in changed if k == "new"),
                                                              len(removed)))
    for point, kind in changed:
        print("  %s %s" % (kind, point))
    print("ECO registers and macros new: %d, gone: %d" % (len(new_instances), len(gone_instances)))
    print("ECO gates to add: %d (%s)" % (len(gates), ", ".join("%s %d" % item for item in kinds.most_common())))
    print("ECO nets reused from the old netlist: %d" % len(reused))
    print("FIGURE eco_cone_gates %d" % len(gates))
    print("FIGURE eco_new_registers %d" % sum(1 for name in new_instances if new.is_register(name)))
    print("FIGURE eco_changed_endpoints %d" % len(changed))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print("FAIL %s" % failure)
        sys.exit(1)
