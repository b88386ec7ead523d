#!/usr/bin/env python3
"""Write the equivalence job: the RTL reference against the layout's netlist, functional mode, all clocks."""
import sys

job, libraries = sys.argv[1], sys.argv[2:]
if not libraries:
    sys.exit("equiv_job: no library given")
quoted = ", ".join("'%s'" % library for library in libraries)
lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    "verilog_design1_top: 'pdnp'",
    "verilog_design2_top: 'pdnp'",
    "liberty_files: [%s]" % quoted,
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    "clock: ['clk_sym', 'clk_wr', 'clk_ring']",
    # several clocks: glitches and crossings are left to the crossing check
    "control_rule: off",
    "constants: {scan_en: 0}",
    "hints: ['in/stages']",
    "budget_wall_s: 1200",
    "threads: 4",
    "report_json: 'out/report.json'",
    "log_file: 'out/eqcheck.log'",
]
open(job, "w").write("\n".join(lines) + "\n")
