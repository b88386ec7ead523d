include = "signoff/pdnp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/pdnp.v"
def = "build/flow/11_final.def"
gds = "build/flow/11_final.gds"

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

# the project's own checks, each on its bad input from tests/cases/checks
[[fault]]
name = "reset_free_half_clock"
build = "sed -i -f tests/cases/checks/free_half_clock.sed build/flow/synth/pdnp.v"
command = "make check-reset-synth"
says = "FAIL clk_half"
needs = ["build/flow/synth/pdnp.v"]

[[fault]]
name = "loop_delayed_active_copy"
patch = "tests/cases/checks/delayed_active_copy.patch"
command = "make check-loop"
says = "FAIL adaptation loop"

[[fault]]
name = "crossings_late_active_copy"
patch = "tests/cases/checks/crossings_late_active_copy.patch"
command = "make check-crossings-FF"
says = "FAIL crossing skew at FF"
needs = ["build/flow/11_final.odb", "build/flow/11_final.spef"]

[[fault]]
name = "scan_tied_scan_input"
patch = "tests/cases/checks/scan_tied_scan_input.patch"
command = "make check-scan"
says = "FAIL chain"
needs = ["build/flow/11_final.odb"]

[[fault]]
name = "ir_drop_hot_memories"
patch = "tests/cases/checks/ir_drop_hot_memories.patch"
command = "make check-ir"
says = "FAIL static IR drop on VDD at FF"
needs = ["build/flow/11_final.odb", "build/flow/11_final.spef"]
release = true
