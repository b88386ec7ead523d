include = "signoff/pdnp_repair.limits.toml"
# Release 1.6 takes the limits of the repair, whose die, pins and targets it keeps. It is built in its own copy
# (ring_reset/ring_reset.mk): the sources of release 1.5 with the ring node's handshake mend and its bench test,
# and the repair's flow run inside the copy.
design = "build/ring_reset/signoff_design.json"

[files]
synth = "build/ring_reset/build/flow/synth/pdnp.v"
def = "build/ring_reset/build/flow/11_final.def"
gds = "build/ring_reset/build/flow/11_final.gds"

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

# in functional mode the scan outputs show functional data, held to half a clk_sym period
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

# the project's own checks on the layout, each on its bad input
[[fault]]
name = "ring_reset_crossings_late_active_copy"
patch = "tests/cases/checks/crossings_late_active_copy.patch"
command = "make ring-reset-check-crossings-FF"
says = "FAIL crossing skew at FF"
needs = ["build/ring_reset/build/flow/11_final.odb", "build/ring_reset/build/flow/11_final.spef"]

[[fault]]
name = "ring_reset_scan_tied_design_input"
patch = "tests/cases/checks/scan_tied_design_input.patch"
command = "make ring-reset-check-scan"
says = "FAIL chain"
needs = ["build/ring_reset/build/flow/11_final.odb"]

[[fault]]
name = "ring_reset_reset_free_half_clock"
build = "sed -i -f tests/cases/checks/free_half_clock.sed build/ring_reset/build/flow/synth/pdnp.v"
command = "make ring-reset-check-reset-synth"
says = "FAIL clk_half"
needs = ["build/ring_reset/build/flow/synth/pdnp.v"]

[[fault]]
name = "ring_reset_pin_sites_swapped"
build = "sed -i -f tests/cases/checks/pin_order_swapped.sed build/ring_reset/build/flow/11_final.def"
command = "make ring-reset-check-pin-sites"
says = "FAIL pin llr_data[4] at"
needs = ["build/ring_reset/build/flow/11_final.def", "build/repair/build/flow/11_final.def"]
