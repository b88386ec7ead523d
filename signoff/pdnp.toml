include = "signoff/pdnp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/pdnp.v"
def = "build/flow/6_place_detail.def"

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
