include = "signoff/pdnp_power_recovery.limits.toml"
design = "build/eco/power_recovery/design.json"

[files]
synth = "build/eco/power_recovery/flow/synth/pdnp.v"
def = "build/eco/power_recovery/flow/20_pr_final.def"
gds = "build/eco/power_recovery/flow/20_pr_final.gds"

# The ECO starts from the routed release 1.1 database, read as its DEF, which the sign-off can read.
[frozen]
start = "build/eco/llr_limit/flow/15_eco_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = [
  "u_loader/u_coef_ram0/u_clock_gate/u_gate",
  "u_loader/u_coef_ram1/u_clock_gate/u_gate",
  "u_loader/u_coef_ram0/u_macro_clock_buffer",
  "u_loader/u_coef_ram1/u_macro_clock_buffer",
  # clock_tree and logic report the gate at the sink whose clock pin it drives, as
  # "u_loader.u_coef_ram0.u_macro (was on u_loader.u_coef_ram0.u_macro_clock_buffer.Y, is on
  # u_loader.u_coef_ram0.u_clock_gate.u_gate.GCLK)"; the nets of the gates are not reported apart
  "u_loader.u_coef_ram0.u_macro",
  "u_loader.u_coef_ram1.u_macro",
  # the gates' enables, one AO21 each on the inputs of the chip enable's AO32, are changes that the
  # logic class accepts, and a name listed here that matches no change fails
]
reason = "each coefficient memory's clock gate replaces the memory's own clock buffer of release 1.1 on the same feed net and drives the same net to the memory's clock pin, so the gate is new in the clock tree and in the logic, the buffer is removed, and the memory's clock pin is driven by the gate"

[[mode]]
name = "func"
sdc = ["constraints/pdnp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdnp_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[timing.port]]
name = "ring_node_id*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "wr_in*"
modes = ["shift"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = "wr_out*"
modes = ["shift"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[crossing]]
scheme = "reset"
from = ["rst_sym_n"]
to = ["u_clkgen.u_sync_reset.stage_q"]
reason = "the read-path reset pin is asynchronous and enters its own two-flop synchronizer on clk_sym"

[[crossing]]
scheme = "reset"
from = ["rst_wr_n"]
to = ["u_wr_pipe.u_sync_reset.stage_q"]
reason = "the pass-through reset pin is asynchronous and enters its own two-flop synchronizer on clk_wr"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring.u_sync_reset.stage_q"]
reason = "the ring reset pin is asynchronous and enters its own two-flop synchronizer on clk_ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_regs.acknowledge", "u_clkgen.rst_sym"]
reason = "request and acknowledge of the ring handshake, and the read-path reset level seen by the ring node, each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write", "u_ring.request_address", "u_ring.request_data"]
to = ["u_regs.write_q", "u_regs.address_q", "u_regs.data_q"]
reason = "the ring node loads the request fields at the clk_ring edge that raises the request and keeps them until its next request, which waits for the acknowledge to fall; the register file takes them only after the request has passed its two-flop synchronizer, and the 2 ns bound on clk_ring to clk_qtr paths in the functional constraints has them settled by then"

[[crossing]]
scheme = "qualified"
from = ["u_regs.answer_status", "u_regs.answer_data"]
to = ["u_ring.slot_status_q", "u_ring.slot_data_q"]
reason = "the register file loads the answer at or before the clk_qtr edge that raises the acknowledge and keeps it until its next request; the ring node takes it one clk_ring edge after the acknowledge has passed its two-flop synchronizer, and the 2 ns bound on clk_qtr to clk_ring paths in the functional constraints has it settled by then"

# The ECO's own bounds, derived in runs/power_recovery1.rst before the run that applies the changes.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "nets_rerouted"
max = 40

[[goal]]
figure = "cells_resized"

# the project's own checks on the 1.2 layout, each on its bad input
[[fault]]
name = "pr_crossings_late_active_copy"
patch = "tests/cases/checks/crossings_late_active_copy.patch"
command = "make pr-check-crossings-FF"
says = "FAIL crossing skew at FF"
needs = ["build/eco/power_recovery/flow/20_pr_final.odb", "build/eco/power_recovery/flow/20_pr_final.spef"]

[[fault]]
name = "pr_scan_tied_scan_input"
patch = "tests/cases/checks/scan_tied_scan_input.patch"
command = "make pr-check-scan"
says = "FAIL chain"
needs = ["build/eco/power_recovery/flow/20_pr_final.odb"]

[[fault]]
name = "pr_ir_drop_hot_memories"
patch = "tests/cases/checks/ir_drop_hot_memories.patch"
command = "make pr-check-ir"
says = "FAIL static IR drop on VDD at FF"
# the activity run depends on the stages of both ECOs, so their databases, the start cells' status that the route
# stage reads (over 1 MB, so not copied unless listed) and the three syntheses come along
needs = ["build/flow/11_final.odb", "build/flow/11_final.def", "build/flow/synth/pdnp.v",
         "build/eco/llr_limit/flow/synth/pdnp.v", "build/eco/llr_limit/flow/12_eco_insert.odb",
         "build/eco/llr_limit/flow/13_eco_route.odb", "build/eco/llr_limit/flow/14_eco_repair.odb",
         "build/eco/llr_limit/flow/15_eco_final.odb", "build/eco/llr_limit/flow/15_eco_final.def",
         "build/eco/llr_limit/flow/15_eco_final.v", "build/eco/llr_limit/flow/15_eco_final.spef",
         "build/eco/power_recovery/flow/synth/pdnp.v", "build/eco/power_recovery/flow/16_pr_prep.odb",
         "build/eco/power_recovery/flow/17_pr_gates.odb", "build/eco/power_recovery/flow/18_pr_vt.odb",
         "build/eco/power_recovery/flow/start_status.txt", "build/eco/power_recovery/flow/19_pr_route.odb",
         "build/eco/power_recovery/flow/19_pr_route.def", "build/eco/power_recovery/flow/20_pr_final.odb",
         "build/eco/power_recovery/flow/20_pr_final.def", "build/eco/power_recovery/flow/20_pr_final.v",
         "build/eco/power_recovery/flow/20_pr_final.spef"]
release = true
