include = "signoff/pdnp_llr_limit.limits.toml"
design = "build/eco/llr_limit/design.json"

[files]
synth = "build/eco/llr_limit/flow/synth/pdnp.v"
def = "build/eco/llr_limit/flow/15_eco_final.def"
gds = "build/eco/llr_limit/flow/15_eco_final.gds"

# The ECO starts from the routed release 1.0 layout, read as its DEF.
[frozen]
start = "build/flow/11_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_llr_limit*",
  # gates of the old cones that the insertion stage swept, written by eco/llr_limit/frozen_list.py
  "_085907_",
  "_085908_",
  "_085909_",
  "_085910_",
  "_085911_",
  "_085912_",
  "_085913_",
  "_085914_",
  "_085915_",
  "_086063_",
  "_086064_",
  "_086065_",
  "_086066_",
  "_086067_",
  "_086070_",
  "_086071_",
  "_086072_",
  "_086073_",
  "_086074_",
  "_086075_",
  "_086076_",
  "_086077_",
  "_086078_",
  "_086079_",
  "_086080_",
  "_086081_",
  "_086082_",
  "_086083_",
  "_086084_",
  "_087506_",
  "_087568_",
  "_088106_",
  "_088107_",
  "_088108_",
  "_088109_",
  "_088110_",
  "_088111_",
  "_088112_",
  "_088113_",
  "_088114_",
  "_088115_",
  "_088116_",
  "_088117_",
  "_088118_",
  "_088119_",
  "_088120_",
  "_088121_",
  "_088122_",
  "_088123_",
  "_088124_",
  "_088125_",
  "_088126_",
  "_088127_",
  "_088128_",
  "_088129_",
  "_088130_",
  "_088131_",
  "_088132_",
  "_088133_",
  "_088134_",
  "_088135_",
  "_088136_",
  "_088137_",
  "_088138_",
  "_088139_",
  "_088140_",
  "_088141_",
  "_088142_",
  "_088143_",
  "_088144_",
  "_088145_",
  "_088146_",
  "_088147_",
  "_088148_",
  "_088149_",
  "_088150_",
  "_088151_",
  "_088152_",
  "_088153_",
  "_088154_",
  "_088155_",
  "_088156_",
  "_089375_",
  "_089376_",
  "_089377_",
  "_089378_",
  "_089379_",
  "_089380_",
  "_089381_",
  "_089595_",
  "_089596_",
  "_089597_",
  "_089598_",
  "_089599_",
  "_089600_",
  "_089601_",
  "_089602_",
  "_089603_",
  "_089604_",
  "_089605_",
  "_089606_",
  "_089607_",
  "_089608_",
  "_089609_",
  "_089610_",
  "_089611_",
  "_089612_",
  "_089613_",
  "_090342_",
  "_090346_",
  "_097075_",
  "_097076_",
  "_097077_",
  "_097078_",
  "_097079_",
  "_097080_",
  "_097081_",
  "_097082_",
  "_097083_",
  "_097084_",
  "_097099_",
  "_097100_",
  "_097101_",
  "_098663_",
  "_099020_",
  "_099021_",
  "_099022_",
  "_099023_",
  "_099024_",
  "_099025_",
  "_099026_",
  "_100736_",
  "_107096_",
  "_107097_",
  "_107098_",
  "_107099_",
  "_107100_",
  "_107101_",
  "_107102_",
  "_107103_",
  "_110357_",
  "_110700_",
  "_110701_",
  "_110702_",
  "_110703_",
  "_110704_",
  "_110705_",
  "_110706_",
  "_110707_",
  "_110708_",
  "_110709_",
  "_110770_",
  "_111196_",
  "_111197_",
  "_111748_",
  "_111749_",
  "_111750_",
  "_111751_",
  "_115241_",
  "_115271_",
  "_115505_",
  "_115507_",
  "_115509_",
  "_115511_",
  "_115512_",
  "_115513_",
  "_115678_",
  "_115724_",
  "_115725_",
  "_115726_",
  "_115727_",
  "_115738_",
  "_115994_",
  "_115996_",
  "_116446_",
  "_116447_",
  "_116448_",
  "_116451_",
  "_116452_",
  "_116453_",
  "_116454_",
  "_116455_",
  "_116456_",
  "_116457_",
  "_116458_",
  "_116459_",
  "_116460_",
  "_116461_",
  "_116462_",
  "_116463_",
  "_116464_",
  "_116465_",
  "_116472_",
  "_116473_",
  "_116495_",
  "_116646_",
  "_116647_",
  "_116648_",
  "_122740_",
  "_122741_",
  "_122745_",
  "_122746_",
  "_122747_",
  "_128465_",
  "_128552_",
  "_128606_",
  "_128672_",
  "_128673_",
  "_128674_",
  "_128684_",
  "_128685_",
  "_128686_",
  "_128687_",
  "_128688_",
  "_128689_",
  "_128690_",
  "_128818_",
  "_128826_",
  "_128827_",
  "_128828_",
  "_128929_",
  "_129049_",
  "_129050_",
  "_129051_",
  "_129283_",
  "_129284_",
  "_129315_",
  "_129316_",
  "_129317_",
  "_129318_",
  "_129319_",
  "_129320_",
  "_129321_",
  "_129322_",
  "_129323_",
  "_129324_",
  "_129325_",
  "_129326_",
  "_129334_",
  "_129335_",
  "_129336_",
  "_129337_",
  "_129403_",
  "_129414_",
  "_129427_",
  "_129530_",
  "_129531_",
  "_129532_",
  "_129533_",
  "_129613_",
  "_129614_",
  "_129652_",
  "_129686_",
  "_129694_",
  "_129695_",
  "_129867_",
  "_129868_",
  "_129869_",
  "_129870_",
  "_129871_",
  "_129872_",
  "_129873_",
  "_129874_",
  "_129875_",
  "_129876_",
  "_129883_",
  "_129929_",
  "_129930_",
  "_129969_",
  "_129970_",
  "_129971_",
  "_129983_",
  "_129984_",
  "_129985_",
  "_129986_",
  "_136436_",
  "_136437_",
  "_136438_",
  "_136579_",
  "_136596_",
  "_136597_",
  "_136697_",
  "_136705_",
  "_136706_",
  "_136707_",
  "_136708_",
  "_136709_",
  "_136710_",
  "_136725_",
  "_136740_",
  "_136743_",
  "_136775_",
  "_136777_",
  "_136788_",
  "_136789_",
  "_136790_",
  "_141512_",
  "_141513_",
  "_141514_",
  "_141515_",
  "_141516_",
  "rebuffer2091",
  "rebuffer2094",
  "rebuffer2413",
  "rebuffer2705",
  "rebuffer2766",
  "rebuffer2767",
  "rebuffer2794",
  "rebuffer2795",
  "rebuffer2796",
  "rebuffer2797",
  "remap6645",
  "remap6653",
  # end of the swept gates
]
reason = "u_llr_limit holds the new LLR_LIMIT flops, which join a clk_qtr leaf as clock sinks of their own; the other names are the gates of the replaced cones of the changed registers, which nothing reads once the new cones drive those registers, so they are removed"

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

# The ECO's own bounds, derived in runs/eco_llr_limit1.rst before its sign-off run.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 580

[[goal]]
figure = "nets_rerouted"
max = 1550

# the project's own checks on the ECO's layout, each on its bad input from tests/cases/checks
[[fault]]
name = "eco_crossings_late_active_copy"
patch = "tests/cases/checks/crossings_late_active_copy.patch"
command = "make eco-check-crossings-FF"
says = "FAIL crossing skew at FF"
needs = ["build/eco/llr_limit/flow/15_eco_final.odb", "build/eco/llr_limit/flow/15_eco_final.spef"]

[[fault]]
name = "eco_scan_tied_scan_input"
patch = "tests/cases/checks/scan_tied_scan_input.patch"
command = "make eco-check-scan"
says = "FAIL chain"
needs = ["build/eco/llr_limit/flow/15_eco_final.odb"]

[[fault]]
name = "eco_ir_drop_hot_memories"
patch = "tests/cases/checks/ir_drop_hot_memories.patch"
command = "make eco-check-ir"
says = "FAIL static IR drop on VDD at FF"
# the activity run depends on the ECO's stages, so their databases and the two syntheses come along
needs = ["build/flow/11_final.odb", "build/flow/11_final.def", "build/flow/synth/pdnp.v",
         "build/eco/llr_limit/flow/synth/pdnp.v", "build/eco/llr_limit/flow/12_eco_insert.odb",
         "build/eco/llr_limit/flow/13_eco_route.odb", "build/eco/llr_limit/flow/14_eco_repair.odb",
         "build/eco/llr_limit/flow/15_eco_final.odb", "build/eco/llr_limit/flow/15_eco_final.def",
         "build/eco/llr_limit/flow/15_eco_final.v", "build/eco/llr_limit/flow/15_eco_final.spef"]
release = true
