#!/usr/bin/env python3
"""The equivalence job that pairs the registers of two synthesized netlists, and the endpoints it finds changed."""
import json
import os
import re
import subprocess
import sys


def job(path, libraries, golden="in/old.v", candidate="in/new.v", report="out/report.json"):
    if not libraries:
        sys.exit("eco_diff: no library given")
    quoted = ", ".join("'%s'" % library for library in libraries)
    lines = [
        "input_paths:",
        "  - '%s'" % golden,
        "  - '%s'" % candidate,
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
        "report_json: '%s'" % report,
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
    if not differences:
        sys.exit("eco_diff: the report lists no difference")
    for point in points(differences):
        print(point)


def points(differences):
    result = []
    for difference in differences:
        point = difference["candidate"]
        if point.endswith(":data"):
            result.append(point[:-len(":data")] + "/D")
        elif point.startswith("port:") or ":" not in point:
            result.append(point.split(":", 1)[-1])
        else:
            sys.exit("eco_diff: unread point %s" % point)
    return result


def settle(folder, changed_path, cones_command, libraries):
    """The checker lists the differences of the two netlists in a search that can stop early, so the list is
    completed: the old netlist with the new cones spliced in is proved equal to the new netlist, and each
    difference that this proof still finds is added, until the proof passes."""
    listed = [line.strip() for line in open(changed_path) if line.strip()]
    job(os.path.join(folder, "proof.yaml"), libraries, "in/new_stripped.v", "in/splice.v", "out/proof.json")
    subprocess.run(["python3", "tools/strip_outputs.py", os.path.join(folder, "in/new_full.v"),
                    os.path.join(folder, "in/new_stripped.v"), "pdnp", "scan_out"], check=True)
    for round_number in range(1, 7):
        with open(changed_path, "w") as handle:
            handle.write("".join(point + "\n" for point in sorted(set(listed))))
        subprocess.run(cones_command + ["--changed", changed_path, "--splice", os.path.join(folder, "in/splice_full.v")],
                       check=True, stdout=subprocess.DEVNULL)
        subprocess.run(["python3", "tools/strip_outputs.py", os.path.join(folder, "in/splice_full.v"),
                        os.path.join(folder, "in/splice.v"), "pdnp", "scan_out"], check=True)
        with open(os.path.join(folder, "out/proof_%d.txt" % round_number), "w") as log:
            code = subprocess.run(["eqcheck", "--config", "proof.yaml"], cwd=folder, stdout=log, stderr=log).returncode
        report = json.load(open(os.path.join(folder, "out/proof.json")))
        if code == 0:
            print("eco_diff: round %d, the spliced netlist is proved equal to the new one with %d endpoints changed"
                  % (round_number, len(set(listed))))
            return
        if code != 1:
            sys.exit("eco_diff: the proof of round %d ended with exit %d: %s" % (round_number, code, report.get("why")))
        found = set(points(report.get("comparison", {}).get("differences", []))) - set(listed)
        if not found:
            sys.exit("eco_diff: round %d differs at endpoints already listed: %s" % (round_number, report.get("why")))
        print("eco_diff: round %d adds %s" % (round_number, " ".join(sorted(found))))
        listed.extend(found)
    sys.exit("eco_diff: the endpoint list did not settle in six rounds")


if __name__ == "__main__":
    if sys.argv[1] == "job":
        job(sys.argv[2], sys.argv[3:])
    elif sys.argv[1] == "cut":
        cut(*sys.argv[2:6])
    elif sys.argv[1] == "settle":
        separator = sys.argv.index("--")
        settle(sys.argv[2], sys.argv[3], sys.argv[4:separator], sys.argv[separator + 1:])
    elif sys.argv[1] == "changed":
        changed(sys.argv[2], sys.argv[3])
    else:
        sys.exit("eco_diff: job, cut or changed")
