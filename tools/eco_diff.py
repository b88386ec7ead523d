#!/usr/bin/env python3
"""The equivalence job that pairs the registers of two synthesized netlists, and the endpoints it finds changed."""
import json
import re
import sys


def job(path, libraries):
    if not libraries:
        sys.exit("eco_diff: no library given")
    quoted = ", ".join("'%s'" % library for library in libraries)
    lines = [
        "input_paths:",
        "  - 'in/old.v'",
        "  - 'in/new.v'",
        "verilog_design1_top: 'pdnp'",
        "verilog_design2_top: 'pdnp'",
        "liberty_files: [%s]" % quoted,
        "registers: paired",
        "search: all",
        "golden_x: free",
        "coarse_cells: false",
        "clock: ['clk_sym', 'clk_wr', 'clk_ring']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "max_reported_differences: 200",
        "budget_wall_s: 900",
        "threads: 4",
        "report_json: 'out/report.json'",
        "log_file: 'out/eqcheck.log'",
    ]
    open(path, "w").write("\n".join(lines) + "\n")


INSTANCE = re.compile(r"^  (\S+) (\\\S+|\S+)  \($")


def registers(text):
    return {match.group(2): match.group(1) for match in map(INSTANCE.match, text.splitlines())
            if match and match.group(1).startswith("DFF")}


def add_inputs(text, names):
    head, rest = text.split(");", 1)
    declarations = "".join("\n  input %s;" % name for name in names)
    return head + ", " + ", ".join(names) + ");" + declarations + rest


def cut(old_path, new_path, old_out, new_out):
    """Registers that only the new netlist has become inputs of both, so that the rest pairs one to one."""
    old = open(old_path).read()
    new = open(new_path).read()
    added = sorted(set(registers(new)) - set(registers(old)))
    if not added:
        sys.exit("eco_diff: the new netlist has no register of its own")
    inputs = []
    lines = new.splitlines(keepends=True)
    kept = []
    skip = False
    for line in lines:
        match = INSTANCE.match(line.rstrip("\n"))
        if match and match.group(2) in added:
            skip = True
            block = []
        if skip:
            block.append(line)
            if line.strip() == ");":
                skip = False
                output = [re.match(r"\s+\.QN\((.*)\)", entry) for entry in block]
                output = [m.group(1).strip() for m in output if m]
                if len(output) != 1:
                    sys.exit("eco_diff: register block without one QN output")
                inputs.append(output[0])
            continue
        kept.append(line)
    new = "".join(kept)
    names = ["eco_cut_%d" % index for index in range(len(inputs))]
    for net, name in zip(inputs, names):
        new = re.sub(r"\(%s\)" % re.escape(net), "(%s)" % name, new)
        new = new.replace("  wire %s;\n" % net, "")
    open(new_out, "w").write(add_inputs(new, names))
    open(old_out, "w").write(add_inputs(old, names))
    print(" ".join(added))


def changed(report_path, exit_path):
    # The new registers have no partner, so the checker cannot close the proof (exit 2); it still
    # compares every point that rests on paired registers and lists those that differ.
    code = int(open(exit_path).read().strip())
    report = json.load(open(report_path))
    if code == 0:
        sys.exit("eco_diff: the two netlists are equal, so there is nothing to change")
    if code != 1:
        sys.exit("eco_diff: the checker ended with exit %d: %s" % (code, report.get("why")))
    comparison = report.get("comparison", {})
    differences = comparison.get("differences", [])
    if not differences or comparison.get("differences_truncated"):
        sys.exit("eco_diff: the report does not list every difference")
    print(json.dumps(differences[0])[:300], file=sys.stderr)
    for difference in differences:
        point = difference["candidate"]
        if point.endswith(":data"):
            print(point[:-len(":data")] + "/D")
        elif point.startswith("port:") or ":" not in point:
            print(point.split(":", 1)[-1])
        else:
            sys.exit("eco_diff: unread point %s" % point)


if __name__ == "__main__":
    if sys.argv[1] == "job":
        job(sys.argv[2], sys.argv[3:])
    elif sys.argv[1] == "cut":
        cut(*sys.argv[2:6])
    elif sys.argv[1] == "changed":
        changed(sys.argv[2], sys.argv[3])
    else:
        sys.exit("eco_diff: job, cut or changed")
