Power recovery ECO on the routed 1.1 block
==========================================

Release 1.2 recovers power by an ECO on ``build/eco/llr_limit/flow/15_eco_final.odb`` of release 1.1 (commit 69e62ef).

Power of release 1.1 before the change
--------------------------------------

Two runs of the sign-off's power check alone measured the routed 1.1 block at SS with signoff 1.6d, each on 4
threads in about 8 minutes:

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Power at SS
   * - ``pr_measure_window`` (``make pr-measure-window``)
     - ``signoff run build/eco/power_recovery/measure/llr_limit_window.toml --only power -j 4 --out
       build/signoff/pr_measure_window``
     - 42.07 mW, streaming window 5,270 to 9,270 ns of the workload run
   * - ``pr_measure_whole`` (``make pr-measure-whole``)
     - ``signoff run signoff/pdnp_llr_limit.toml --only power -j 4 --out build/signoff/pr_measure_whole``
     - 29.53 mW, the whole run of 120,707.8 ns

``llr_limit_window.toml`` is ``signoff/pdnp_llr_limit.toml`` with the limits of release 1.2
(``signoff/pdnp_power_recovery.limits.toml``, whose window runs from the first cycle with the pipeline full to the last
sample in) and without the goals of 1.1. Both power checks passed, with 100% of the 318,273 pins annotated; the verdict
is PARTIAL since no other check ran. The whole run gives the figures of 1.1's sign-off run to the last digit.

``make pr-breakdown-window`` and ``make pr-breakdown-whole`` (``flow/power_breakdown.py``) break both down and find
every power figure of each report.json again, less than 0.0001 mW apart (the script fails beyond 0.01 mW). The
memories are the six macros, with the 1.2 mW (256x64) and 0.8 mW (64x64) that ``power.macro_mw`` adds to each. The
clock tree is the 226 cells that drive a net marked USE CLOCK in the DEF: 224 LVT clock buffers and the divider's
two clock gates, which are no registers for the timer, since the kit models them with a state table and not a latch.
The registers are the cells with an ff or latch group in their Liberty, the 6,367 scan flops, and the logic is the
rest. Each entry below is window / whole run, in mW:

.. list-table::
   :header-rows: 1

   * - Kind
     - Window
     - Whole run
   * - internal
     - 22.58
     - 16.87
   * - switching
     - 12.26
     - 5.22
   * - leakage
     - 1.63
     - 1.85
   * - memories' stated figure
     - 5.60
     - 5.60
   * - all
     - 42.07
     - 29.53

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - memories (total with the stated 5.60)
     - 6
     - 6.72 / 6.72
     - 0.02 / 0.00
     - 0.77 / 0.77
     - 13.12 / 13.10
   * - registers
     - 6,367
     - 7.05 / 6.31
     - 1.23 / 0.62
     - 0.25 / 0.24
     - 8.53 / 7.16
   * - logic
     - 73,409
     - 7.93 / 2.96
     - 9.42 / 3.02
     - 0.60 / 0.82
     - 17.95 / 6.80
   * - clock tree
     - 226
     - 0.88 / 0.88
     - 1.58 / 1.58
     - 0.01 / 0.01
     - 2.47 / 2.47

.. list-table::
   :header-rows: 1

   * - Threshold
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - SLVT
     - 10,199
     - 4.04 / 2.71
     - 3.50 / 1.09
     - 0.59 / 0.72
     - 8.13 / 4.52
   * - LVT
     - 23,279
     - 4.94 / 3.02
     - 4.73 / 2.77
     - 0.20 / 0.28
     - 9.87 / 6.06
   * - RVT
     - 46,524
     - 6.88 / 4.42
     - 4.00 / 1.36
     - 0.07 / 0.08
     - 10.95 / 5.85
   * - memories
     - 6
     - 6.72 / 6.72
     - 0.02 / 0.00
     - 0.77 / 0.77
     - 13.12 / 13.10

The synthesis is flat, so the logic of the units is mostly named at the top level and counts as ``top``, with the
clock tree and the repair and hold buffers; a unit keeps its registers, its memories and part of its logic.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Window
     - Whole run
   * - ``u_stats``
     - 729
     - 9.34
     - 9.26
   * - ``u_bm_array``
     - 2,556
     - 4.11
     - 3.95
   * - ``u_loader``
     - 19
     - 4.01
     - 4.01
   * - ``u_sova``
     - 1,265
     - 1.95
     - 1.39
   * - ``u_acs``
     - 289
     - 0.82
     - 0.47
   * - ``u_frontend``
     - 279
     - 0.56
     - 0.43
   * - ``u_bank``, ``u_wr_pipe``, ``u_lms``
     - 409, 290, 267
     - 0.27, 0.27, 0.24
     - 0.27, 0.27, 0.14
   * - ``u_regs``, ``u_ring``, ``u_clkgen``, ``u_llr_limit``
     - 233, 298, 10, 5
     - 0.06, 0.04, 0.02, 0.00
     - 0.06, 0.04, 0.02, 0.00
   * - top
     - 73,359
     - 20.39
     - 9.23

The fill and tap cells (348,478) draw nothing and are left out of the counts. The full tables are in
``build/eco/power_recovery/measure/window_breakdown.txt`` and ``whole_breakdown.txt``.

The whole-run figure is mostly idle power. The workload run lasts about 120,700 clk_sym cycles and streams for about
4,030 of them; the rest is configuration and ring read-back with every clock running. The window is 3.3% of the run
and holds 168.3 of its 3,564.8 nJ, and outside it the block draws 29.10 mW. What the clocks drive is the same in
both: the clock tree, the memories (their clock pins and the stated figure) and the registers, most of whose power is
their clock pins' internal power. Streaming adds the logic's power above all (17.95 against 6.80 mW).

Expected gains
--------------

**Memory clock gates.** In the window's activity (``build/signoff/pr_measure_window/activity/activity.tcl``) the chip
enable of both coefficient memories never toggles and is never high, and their clock pins run on clk_qtr (250 MHz).
Their internal power in ``instances.tsv`` is then their clock pins' alone: two edges of 1.345 pJ (the memory's
Liberty) a cycle at 250 MHz. The gates remove it in the window:

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock pin, window
     - Leakage
     - Stated figure
     - Now
     - Left after the gate
   * - ``u_loader/u_coef_ram0/u_macro``
     - 0.6725 mW, 2.69 nJ
     - 0.1289 mW
     - 1.2 mW
     - 2.0014 mW
     - 1.3289 mW
   * - ``u_loader/u_coef_ram1/u_macro``
     - 0.6725 mW, 2.69 nJ
     - 0.1289 mW
     - 1.2 mW
     - 2.0014 mW
     - 1.3289 mW
   * - both
     - 1.345 mW, 5.38 nJ
     - 0.258 mW
     - 2.4 mW
     - 4.003 mW
     - 2.658 mW

Of the memories' 13.12 mW in the window, 11.77 mW remain: the stated 5.60 mW, which the sign-off adds whatever the
activity, 0.77 mW of leakage, the statistics memories' clock pins, 5.38 mW, and 0.02 mW of switching. The clock buffers
that the gates replace draw 3.76 and 3.79 uW, of which the switching of each memory's clock net (2.52 and 2.55 uW) goes
while the gate is closed. The gates' own clock-input power is not estimated here. The chip enables stay low over the
whole run too, so the gates also take about 1.345 mW off the whole-run figure. With the gates alone the window would
give about 40.72 mW (goal 40.0 mW), with leakage unchanged at 1.63 mW (goal 1.35 mW).

**Threshold recovery.** ``make pr-vt-gain`` (``flow/vt_gain.py``) gives the ceiling over the window. It swaps every
SLVT and LVT standard cell but the 226 of the clock tree, with the ratio of internal energy and of leakage between the
Vt twins in the SS Liberty:

.. list-table::
   :header-rows: 1

   * - Swap
     - Cells
     - Internal, leakage now
     - Gain internal
     - Gain leakage
     - Gain
   * - SLVT to LVT
     - 10,199
     - 4.04, 0.59 mW
     - 1.58 mW
     - 0.50 mW
     - 2.08 mW
   * - SLVT to RVT
     - 10,199
     - 4.04, 0.59 mW
     - 2.09 mW
     - 0.58 mW
     - 2.67 mW
   * - LVT to RVT
     - 23,055
     - 4.07, 0.19 mW
     - 0.91 mW
     - 0.16 mW
     - 1.07 mW
   * - one step (SLVT to LVT, LVT to RVT)
     - 33,254
     -
     - 2.48 mW
     - 0.66 mW
     - 3.14 mW
   * - all to RVT
     - 33,254
     -
     - 3.00 mW
     - 0.74 mW
     - 3.73 mW

After the gates the window needs 0.72 mW less power and 0.28 mW less leakage. The ceiling is not a plan: the ratios
are means over every table point rather than at each cell's own slew and load, switching power is taken as unchanged
although the twins' pin capacitances differ, and timing is not looked at, while every swap slows its cell and 1.1
has +16.8 ps of setup slack at SS.

**Memory gate cell.** ``make pr-gate-choice`` (``eco/power_recovery/gate_choice.tcl``) puts each candidate gate in the
place of the memory's own BUFx12f on the 1.1 database and times the memory pins' mean clock arrival on placement
parasitics, the buffer of 1.1 included, so that all rows compare like with like:

.. list-table::
   :header-rows: 1

   * - Cell at the memory pin
     - ram0 SS
     - ram0 FF
     - ram1 SS
     - ram1 FF
   * - BUFx12f_ASAP7_75t_L (1.1)
     - 234.9 ps
     - 143.4 ps
     - 233.9 ps
     - 142.3 ps
   * - ICGx8DC_ASAP7_75t_SL
     - 234.5 ps
     - 143.6 ps
     - 233.7 ps
     - 142.7 ps
   * - ICGx6p67DC_ASAP7_75t_SL
     - 236.7 ps
     - 144.5 ps
     - 236.0 ps
     - 143.6 ps
   * - ICGx8DC_ASAP7_75t_L
     - 241.3 ps
     - 145.8 ps
     - 240.5 ps
     - 144.9 ps
   * - ICGx8DC_ASAP7_75t_R
     - 252.7 ps
     - 149.8 ps
     - 251.9 ps
     - 148.8 ps

The SLVT ICGx8DC keeps both pins within 0.5 ps of 1.1 at both corners and is used. Its leakage, two cells in all,
does not count against the goal. Its test enable is scan_en, taken from the nearest net of the scan_en tree of the
same polarity, so that the gate is open in shift as the divider gates are. Its enable is the memory's chip enable
ahead of the scan_en mask: synthesis made the chip enable as one AO32 whose two products share the mask, and a new
AO21 on the other three inputs gives the unmasked enable.

**Recovery margin.** ``make pr-margin`` (``eco/power_recovery/margin.tcl``) times again, on the flow's own
extraction of 1.1, every endpoint of the sign-off's setup reports at SS in both modes (the five worst of each path
group, 50 endpoints) and compares the slacks. The flow never reads above the sign-off: its slack is 0.3 to 24.5 ps
lower, and on the clk_sym paths that bind, 7.2 to 8.1 ps lower (8.7 against 16.8 ps at the worst endpoint). The
recovery keeps every path at 5 ps or more in the flow. That covers the largest optimism seen, which is none, with
4.7 ps left for endpoints outside the comparison and for the pin loads of the swapped cells, which change while the
1.1 parasitics are kept. Sign-off setup at SS should then land near 12 ps, as the binding paths read about 7 ps higher
there.

**Downsizing.** With the gates (1.35 mW) and the threshold swaps that the margin allows (1.45 mW and 0.35 mW of
leakage by ``make pr-vt-gain`` on the swaps of the run), the window is expected at about 39.3 mW with 1.28 mW of
leakage, under both goals. Downsizing would move the pins of every resized cell and reroute its nets, so it is not
used.

**Goals of the ECO.** cells_moved is 0. cells_added is at most 12: the two gates and their two enable cells, and an
allowance of 8 for hold buffers on the enables, which no stage adds unless hold at FF needs them. nets_rerouted is at
most 40: the new cells touch 11 nets (the feed net, two gated clocks, two new enables, their four input nets and two
scan_en nets). In 1.1 the router rerouted 3.4 nets for every net whose wires were taken up (1,533 for 450), which
gives 37, and the first layout of this ECO (below) rerouted 14 for 7. cells_resized is recorded without a bound.

The ECO run
-----------

``make pr`` ran the five stages on the 1.1 database with 8 threads in about 4 minutes, 3 of them in the threshold
stage. The threshold stage timed the layout at SS and FF in both modes on the 1.1 extraction and swapped in rounds,
each step's cells being those with at least the margin plus the step (150 ps down to 6 ps) of setup slack. After each
round the slowest swap of the round on every path under the margin went back, and the cells next to such a path where
none of the round's swaps lay on it:

.. list-table::
   :header-rows: 1

   * - Rounds
     - Swapped
     - Taken back
     - Kept at the end
   * - SLVT to LVT, 7 steps
     - 9,334
     - 2,623
     - 6,711
   * - LVT to RVT, 7 steps (flops left out)
     - 18,393
     - 9,873
     - 8,520

A last pass took back 3 swaps to bring every path to 5.0 ps in the flow, and no swap broke a slew or load limit.
32,769 cells were candidates: 224 clock-tree cells and 215 cells of the scan_en tree and of the port paths (inputs
to their first registers, last registers to outputs) were left out. In all 15,228 cells changed threshold: 6,708
SLVT to LVT and 8,520 LVT to RVT, and the SLVT share fell from 12.7% to 4.4%. ``make pr-vt-gain`` on the kept swaps
gives 1.45 mW over the window, 0.35 mW of it leakage.

.. image:: ../doc/layout_power_recovery.png
   :alt: the 1.2 layout by threshold: RVT in blue, LVT in green, SLVT in red, cells moved from SLVT to LVT in amber
         and from LVT to RVT in light blue, the memories in grey

The SLVT cells that stay (red) lie in the ACS and soft-output columns and the branch-metric array, whose clk_sym paths
bind; the south centre, where the coefficient bank and LMS engine run on clk_half, is almost all RVT.

In the flow's own timing on the final extraction the worst setup path at SS is 5.0 ps, from ``u_acs/path_metric[85]``
to ``u_sova/relative[33]`` (clk_sym), against 8.7 ps in 1.1. The price of the recovery is the number of paths near
their limit (``make pr-paths``):

.. list-table::
   :header-rows: 1

   * - Endpoints, flow timing
     - 1.1
     - 1.2
   * - setup at SS (func) under 10 ps
     - 1
     - 639
   * - setup at SS (func) under 20 ps
     - 30
     - 1,395
   * - setup at SS (func) under 50 ps
     - 692
     - 1,909
   * - hold at FF (func) under 20 ps
     - 468
     - 356
   * - hold at FF (shift) under 20 ps
     - 468
     - 356

Hold at FF only gained, as the swaps slow data paths.

The memory pins' clock arrives at 220.8 and 220.3 ps at SS and at 133.7 and 133.4 ps at FF, against 220.7 and
220.9 ps and 133.3 ps in 1.1 on the same extraction (``build/eco/power_recovery/flow/reports/pr_final_clocks.txt``).

Result over the window
----------------------

Run ``pr_record`` (``signoff run signoff/pdnp_power_recovery.toml -j 8 --record``, signoff 1.6d) gave SIGNOFF PASS
with 30 checks on the 1.2 layout, and wrote its 15 main figures to ``runs/signoff.csv``. ``make pr-breakdown-final``
breaks its power down and finds every figure of its report again:

.. list-table::
   :header-rows: 1

   * - At SS over the window, mW
     - 1.1 (pr_measure_window)
     - 1.2 (pr_record)
     - Change
   * - memories, with the stated 5.60
     - 13.12
     - 11.78
     - -1.35
   * - registers
     - 8.53
     - 8.16
     - -0.37
   * - logic
     - 17.95
     - 16.94
     - -1.01
   * - clock tree
     - 2.47
     - 2.46
     - -0.01
   * - all
     - 42.07
     - 39.33
     - -2.74
   * - internal, switching, leakage
     - 22.58, 12.26, 1.63
     - 20.25, 12.19, 1.28
     - -2.33, -0.07, -0.35

The gates took exactly the two memories' clock-pin power (1.345 mW expected), and the threshold swaps 1.39 mW against
1.45 mW expected by ``make pr-vt-gain``, which takes switching power as unchanged. Both goals hold: 39.33 mW against
40.0 and 1.28 mW of leakage against 1.35. The SLVT cells left draw 2.86 mW (8.13 in 1.1). The goals of the ECO hold
too: 0 cells moved, 4 added (the two gates and their enables), 2 removed (the buffers), 18 nets rerouted (bound 40)
and 15,228 resized. Setup at SS is +10.2 ps (16.8 in 1.1), as the margin's derivation expected, and hold at FF
+11.4 ps (11.5). The static drop at the window's power is 0.49% at SS.

Over the whole workload run the 1.2 layout draws 27.22 mW with 1.41 mW of leakage (run ``pr_measure_final_whole``,
``make pr-measure-final-whole``: the 1.2 configuration with the limits of 1.1, power check only), against 29.53 mW
and 1.85 mW for 1.1. The gates save the same 1.35 mW there, since the coefficient memories' chip enables are low
almost throughout the run too.

What failed on the way
----------------------

The first layout gave each gate the memory's chip enable itself, after the ``scan_en`` mask, and had the 1.2 shift
constraints put a clock of ratio one on each gate output, with the gate's own clock input as source. Its first whole
sign-off run (``build/signoff/pdnp_power_recovery``, stopped) passed every check up to DRC, with 39.33 mW and
1.28 mW of leakage over the window, but its timing of the shift mode had not ended after 40 minutes, where 1.1 needs
about 17 for all timing, and it was stopped. The same constraints read into the timer alone never finished either.
With a source at the clk_sym port or at the clk_qtr gate they were read in a minute, but the memory pins stayed
unconstrained in shift: the timer held the gate's output at 0, because the enable was held low by the mask and the
kit's ICG is modelled from its enable alone, whatever the test enable.

The gate now takes the chip enable ahead of the mask. With the clock of ratio one from the clk_sym port, a timing-only
run of the sign-off (``pr_quick2``, ``--only frozen,constrained,slack,clocks``) passed constrained, slack and clocks
(setup +10.2 ps at SS, hold +9.9 ps) and failed frozen only because the enable cells were listed as exceptions while
the logic class accepts them. A fault that took those clocks out of the shift constraints then failed to fail: the
constrained check still passed (``pr_faults1``), since with a free enable the timer passes clk_qtr through the gate.
The clocks only cost the memory inputs the common clock path's pessimism, which left their hold in shift at 4.6 ps in
the flow, so they were removed with the fault, and 1.2 uses the shift constraints of 1.1. Hold at FF in shift is
11.6 ps in the flow again.

The hand-off with those constraints was made from a folder that mirrored the project with the 1.2 shift constraints
in ``constraints/``. From there make found the 1.1 route stage out of date, since its inputs include those
constraints, and ran it again. The database it wrote was byte for byte the one before (same SHA-256), and the stage's
record was made again from the project. The mirror went with the 1.2 shift constraints.
