Post-route hold repair
======================

Hold at FF was met by 4.4 ps in clean1, after the 8 ps hold uncertainty, and detailed routing had taken about 5 ps of
the margin that global routing left (runs/full2.rst). The 20 worst hold ends at FF were read in both modes on the
routed database of clean1 and sorted by class with ``flow/hold_classes.tcl``. All 20 were scan joins, the short path
from one scan flop's QN to the next flop's SI, in both modes alike, because the SI hold check does not depend on
scan_en::

    func_FF     4.13  scan join   u_acs/path_metric[84]$_DFFE_PP_/QN -> u_bm_array/branch_metric[121]$_DFF_P_/SI
    func_FF     9.02  scan join   u_acs/delta[92]$_DFF_P_/QN -> u_acs/path_metric[59]$_DFFE_PP_/SI
    func_FF     9.06  scan join   u_bm_array/g_sample[1].g_hypothesis[7].u_unit/whitened[2]$_DFF_P_/QN -> ...metric[6]$_DFF_P_/SI

The worst of them joins two flops whose clock arrivals differ by 14 ps, with no cell between QN and SI. Port inputs
with a minimum input delay of 0, memory pins on their typical-only views and register-to-register paths were all
further off:

.. list-table::
   :header-rows: 1

   * - Class at FF (flow timing, both modes alike)
     - Worst 20 before
     - Worst before
     - Worst 20 after
     - Worst after
   * - Scan join
     - 20
     - 4.1 ps
     - 17
     - 11.7 ps
   * - Port input (``wr_in``, min delay 0)
     - 0
     - 11.0 ps
     - 3
     - 14.5 ps
   * - Register to register
     - 0
     - 15.1 ps
     - 0
     - 16.5 ps
   * - Memory pin
     - 0
     - 16.7 ps
     - 0
     - 21.1 ps

Fix
---

A new stage, ``flow/route_eco.tcl`` (``make route_eco``, database ``10_route_eco``), runs on the routed database. It
extracts the routed wires, repairs hold to a margin of 12 ps at both corners with setup guarded, and repairs setup to
0 ps in case a hold buffer took any. New and resized cells are legalized with every other cell locked. The wires of
every net on a new, resized or moved cell are taken up, and the router routes those nets again incrementally. The
fill, extraction and views of ``flow/final.tcl`` follow as before, now as ``11_final``. No memory pin was among the
worst ends (the nearest, a coefficient memory's data input, had 16.7 ps), so the memories share the registers'
margin, and their 10% cell derate stays in the constraints.

The stage inserted 720 hold buffers for 117 ends under the margin, touched 1,761 nets and routed them again with no
violation left, in 27 s on 8 threads. One end stays at 11.7 ps, under the 12 ps aim.

Results
-------

The sign-off figures come from ``signoff run signoff/pdnp.toml --only slack,electrical,clocks`` on the new layout
(run eco1, at the commit that added the stage), all three checks passing, against the whole sign-off of clean1:

.. list-table::
   :header-rows: 1

   * - Figure
     - clean1
     - eco1
   * - Hold slack at FF, func and shift (sign-off)
     - +4.4 ps
     - +11.5 ps
   * - Hold slack at SS, func and shift (sign-off)
     - +5.2 ps
     - +29.7 ps
   * - Setup slack at SS, func (sign-off)
     - +16.7 ps
     - +16.8 ps
   * - Setup slack at SS, shift (sign-off)
     - +451 ps
     - +451 ps
   * - Placed cells (flow)
     - 78,778
     - 79,498
   * - Cell area (flow)
     - 10,228 um2
     - 10,281 um2
   * - Router violations
     - 0
     - 0

Worst setup paths at SS
-----------------------

``make path_classes`` reports the worst setup path of each class at SS in the functional mode, on the final database
with the flow's extraction, which reads about 8 ps lower than the sign-off's on the hypothesis units (8.7 ps against
16.8 ps)::

    ACS loop                     21.9 ps  u_acs/path_metric[70] -> u_acs/path_metric[56]
    branch metric to ACS         11.9 ps  u_bm_array/branch_metric[199] -> u_acs/path_metric[29]
    hypothesis unit               8.7 ps  ...g_hypothesis[2].u_unit/whitened[1] -> ...g_hypothesis[2].u_unit/metric[9]
    coefficient fan-out         338.5 ps  u_bank/active[33] -> u_bm_array/coef[33]
    clk_half into clk_sym        64.6 ps  u_bank/field_q[122] -> u_bank/active[42]
    clk_qtr into clk_sym        161.9 ps  u_regs/level_q[1] -> u_frontend/estimate[33]
    clk_sym into clk_half       173.9 ps  u_sova/record[24] -> u_lms/stage1_noise0_q[12]
    soft output                  30.4 ps  u_sova/depth[6] -> u_sova/end_term[6]
    samples in                  300.7 ps  smp_data[1] -> u_frontend/input_pair[1]
    LLRs out                    292.2 ps  u_sova/llr_data[1] -> llr_data[1]
    pass-through in             863.4 ps  wr_in[118] -> u_wr_pipe/stage1_q[118]
    pass-through out            694.4 ps  u_wr_pipe/stage2_q[64] -> wr_out[64]

The hypothesis unit's square and scale stage is the critical path of the block, with the ACS loop 13 ps behind it.
The coefficient fan-out is registered in each unit (``coef``), so the bank's active copy reaches every hypothesis
unit with a full cycle to spare. The paths between clk_sym and the divided clocks keep 65 ps or more.

Not checked here
----------------

The whole sign-off, the hand-off views and the project's own checks on this layout ran later, in the clean-checkout
run recorded in runs/clean2.rst.
