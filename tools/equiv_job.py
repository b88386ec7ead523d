#!/usr/bin/env python3
"""Write an equivalence job: in/ref.v against in/net.v, functional mode, all clocks."""
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("job")
parser.add_argument("libraries", nargs="*")
parser.add_argument("--netlists", action="store_true", help="in/ref.v is a netlist, not the RTL reference")
parser.add_argument("--hints", nargs="+", default=["in/stages"])
parser.add_argument("--budget", type=int, default=1200, help="wall time limit in seconds")
arguments = parser.parse_intermixed_args()
if not arguments.libraries:
    parser.exit(1, "equiv_job: no library given\n")
if arguments.budget <= 0:
    parser.exit(1, "equiv_job: the budget must be positive\n")

quoted = ", ".join("'%s'" % library for library in arguments.libraries)
lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    "verilog_design1_top: 'pdnp'",
    "verilog_design2_top: 'pdnp'",
    "liberty_files: [%s]" % quoted,
    "mode: replace",
    "golden_x: free",
    "coarse_cells: %s" % ("false" if arguments.netlists else "true"),
    "clock: ['clk_sym', 'clk_wr', 'clk_ring']",
    # several clocks: glitches and crossings are left to the crossing check
    "control_rule: off",
    "constants: {scan_en: 0}",
    "hints: [%s]" % ", ".join("'%s'" % hint for hint in arguments.hints),
    "budget_wall_s: %d" % arguments.budget,
    "threads: 4",
    "report_json: 'out/report.json'",
    "log_file: 'out/eqcheck.log'",
]
open(arguments.job, "w").write("\n".join(lines) + "\n")
