Speed grade 1.3 at clk_sym 0.908 ns: first builds and closure
===============================================================

Release 1.3 implements the function of release 1.2 (the twice-patched sources: both patches of 1.1 and the RTL
patch of 1.2) again from synthesis to GDS with clk_sym at 0.908 ns, clk_half at 1.816 ns and clk_qtr at 3.632 ns,
as level ``pdnp_speed_grade`` (``signoff/pdnp_speed_grade.toml``). Every run below was made on this machine in the
build folder of run clean7 (commit 7247429 and the uncommitted work that became commits be7d1c9, 4311281 and
84ffea4), with 8 threads for the layout stages and 4 for the checks, unless it says otherwise.

How the grade is built
----------------------

``make sg-copy`` (``speed_grade/grade.mk``) lays out a copy of the project's root in ``build/speed_grade``: the
twice-patched sources, the flow, the checks and the limits of the grade, with the grade's constraints
(``speed_grade/constraints``) and its four layout scripts (``speed_grade/flow``: floorplan, power grid, clock tree,
path classes) over the block's. ``speed_grade/copy.py`` sets clk_sym to 0.908 ns in the copy's ``design.json`` and
writes ``signoff_design.json`` with the copy's paths for the sign-off, which runs from the root. The flow then runs
inside the copy unchanged (``make sg-place``, ``make sg-gds`` and so on), with the block's synthesis script, so
that ``rtl/``, ``tb/``, ``model/``, ``constraints/``, ``flow/`` and ``eco/`` read as before to releases 1.0 to 1.2,
whose stages keep their digests.

Constraints. The grade's ``pdnp_func.sdc`` and ``pdnp_shift.sdc`` are the block's with the periods of the grade,
setup uncertainty 3% of each period (27.3, 54.5 and 109 ps), the scan outputs held to half a clk_sym period (454 ps)
in functional mode, each reset port's bound at half its synchronizer's period (454 ps for rst_sym_n), and the ring
handshake's and the read-path reset's bound at 1,816 ps, half a clk_qtr period of the grade, which is what their
written reason says. The port budgets keep the specification's absolute values (450 ps in, 500 ps out). The divided
clocks stay generated clocks of clk_sym with edges {1 2 5} and {1 2 9}, so every path among clk_sym, clk_half and
clk_qtr is timed at its true edge relation.

Trial netlist and first placement at 0.908 ns
---------------------------------------------

``make sg-synth`` (11 s): 75,736 cells, 6,367 registers, 12,083 um2 with the memories (1.2 at 1.0 ns: 74,942 cells
in its sign-off record; 1.0: 73,745). The synthesizer's own slack, by ideal clocks and wires estimated by fan-out
before any repair, was -234.6 ps (1.0 at 1.0 ns: -81.8 ps); that estimate leaves high-fanout nets unbuffered and is
not a layout figure.

``make sg-place`` (24 s, run sg_place1): 79,415 cells, 54% utilization in a 1.3:1 core at 51.95% starting
utilization of the grade's own scan-inserted netlist, die 179.604 x 138.780 um (24,925 um2, ceiling 26,500), setup
slack +25.6 ps at SS with scan flops, clock gates, the 5% and 10% derates and the uncertainties, ideal clocks,
16.3% SLVT. The worst path of each class at SS (``PATH_CLASSES_STAGE=6_place_detail``, flow/path_classes.tcl),
against the final 1.0 and 1.1 figures of the plan:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 final (1.1 for the LLR cone), 1.0 ns
     - Grade placed, 0.908 ns
     - Grade final (clean8, extracted, SS), 0.908 ns
   * - ACS loop
     - 21.9 ps
     - 35.6 ps
     - 31.0 ps
   * - branch metric to ACS
     - 11.9 ps
     - 35.8 ps
     - 20.6 ps
   * - hypothesis unit
     - 8.7 ps
     - 25.6 ps
     - 16.1 ps
   * - soft output
     - 30.4 ps
     - 29.6 ps
     - 24.5 ps
   * - LLR cone
     - 19.2 ps
     - 38.5 ps
     - 44.9 ps
   * - clk_half into clk_sym
     - 64.6 ps
     - 93.2 ps
     - 51.9 ps
   * - clk_qtr into clk_sym
     - 161.9 ps
     - 122.6 ps
     - 120.8 ps
   * - clk_sym into clk_half
     - 173.9 ps
     - 193.7 ps
     - 150.6 ps

All six classes of design review T1 were positive at the first placement and stay so on the final layout (``make
sg-path_classes`` in run clean8, the flow's extraction with the propagated tree; 27 endpoints under 20 ps of setup
slack there, against 1,395 in release 1.2). At 0.908 ns the synthesizer maps the sums
and compares of the ACS, the branch-metric array and the soft-output unit for the tighter clock on its own (the
worst ACS path at placement has the same path-metric add and compare as 1.0, now 35.6 ps clear of a clock 92 ps
shorter), so lever 1 needed neither a combinational RTL patch (``speed_grade/rtl.patch`` does not exist) nor other
synthesis settings, and no register was added, removed or retimed. Lever 2, thresholds by slack, is the repair's
own choice: 16.3% SLVT at placement, 13.6% on the final layout, within 35%. Levers 3 to 5 were left as in 1.0: the
placement seeds of the detector units, hold repair after routing with a 12 ps margin, and no useful skew (the tree
builder's skew bound of 40 ps; no clock latency was set on any pin, the ACS recursion's included).

Clock tree (lever 6, design review T2)
--------------------------------------

The block's clock-tree stage hangs each memory's clock pin on a buffer beside the nearest register leaf of the
memory's clock net. In the grade the coefficient memories' clock nets are driven by their gates with no other sink,
so ``speed_grade/flow/cts.tcl`` takes each gate's clock input off the clk_qtr net before the tree is built, feeds it
after the tree from the net that feeds the nearest clk_qtr leaf buffer, puts the gate at the memory's clock pin,
and then tries twelve ICG cells (x5, x5p33DC, x6p67DC, x8DC in RVT, LVT and SLVT), keeping the one whose memory pin
arrives closest to the registers of the same leaf at the worse of SS and FF (``reports/cts_gate_choice.txt``). The
other memories keep the block's buffers. First tree (run sg_cts1, 62 s): setup +26.0 ps at SS, hold +10.0 ps at FF,
an SLVT ICGx6p67DC on both memories, -1.2 and -1.7 ps from their leaves. On the final layout the choice was an SLVT
ICGx8DC on ``u_coef_ram0`` (-0.2 ps) and an SLVT ICGx6p67DC on ``u_coef_ram1`` (+0.6 ps).

First full pass and sign-off
----------------------------

``make sg-gds sg-final_picture`` (run sg_full1, 2 min 9 s from the tree): the flow's final timing +17.9 ps setup at
SS and +14.4 ps hold at FF, no routing violation.

``signoff run signoff/pdnp_speed_grade.toml -j 8`` (run sg_signoff1, 19 min 42 s, 10.7 GB): SIGNOFF FAIL with 25
checks passed. Slack (+25.2 ps setup at SS, +14.0 ps hold at FF), electrical, clocks, crossings, ir, drc, lvs,
power (45.92 mW over the window, goal 46.0 mW), goals and the three faults passed. It failed on the bench's run
``test=limit`` (and for that reason on gatesim, coverage and mutants, which need every run to pass) and on record,
which had no row yet.

The bench's run test=limit at 0.908 ns
--------------------------------------

The locked bench of release 1.1 writes ten LLR_LIMIT values over the ring while the in-flight case streams 2,552
clk_sym cycles, and fails if a write would start within 400 cycles of the stream's end. Each write takes a fixed
number of 10 ns clk_ring edges, so at 0.908 ns the stream is 9% shorter in time and write 9 no longer fits: 'BENCH
FAIL stream too short for LLR_LIMIT write 9 (at 113427.900 ns)'. It fails on the RTL of release 1.2 itself, which
is the grade's RTL, so no layout, constraint or combinational change can move it, and the bench and its cases are
locked. The bench built by sg_signoff1 was run with ``+test=limit +period_ns=P`` at every even picosecond from 0.908
to 1.0 ns: it passes at 0.912, 0.918, 0.926 to 0.938 and every period from 0.942 to 1.0 ns, and fails at 0.908,
0.910, 0.914, 0.916, 0.920 to 0.924 and 0.940 ns, where the clk_sym edges fall differently against the ring's. The
other eleven runs pass at 0.908 ns. The five items that follow from this run stood in ``tb/pending`` until release 1.3.1; the plan
expected all bench runs to pass at 0.908 ns and counted the eleven runs of 1.0 only.

Vectorless IR drop at FF
------------------------

``make checks`` inside the copy (run sg_checks1 on the first layout) passed every own check but one target: the
vectorless drop at FF read 3.05% on VDD and 3.38% on VSS (548 mW with the timer's default activity at 0.908 ns),
against 3% (1.2: 2.82%). The workload's drop was 0.25%. The worst nodes lay in spots over the adder arrays
(20 to 25 mV against 8 mV elsewhere) with the via stacks as dense as elsewhere, so the current of those spots and
the strap pitch above M5 were the cause. A one-off run of the drop check on the routed grade, with the grid ripped
up and rebuilt by a scratch edit (not committed), compared grids:

.. list-table::
   :header-rows: 1

   * - Grid (pitch)
     - 150.6 ps
     - VSS
   * - block's: M5 2.16, M6 5.4, M7 5.4 um (layout 1)
     - 3.05%
     - 3.38%
   * - M5 1.62 um (layout 2, built and routed)
     - 3.11%
     - 3.26%
   * - M5 1.62 and M7 2.7 um
     - 2.73%
     - 2.78%
   * - M5 1.62 and M6 2.7 um
     - 2.49%
     - 2.59%
   * - M5 2.16 and M6 2.7 um
     - 2.93%
     - 2.97%

``speed_grade/flow/pdn.tcl`` takes M5 at 1.62 um and M6 at 2.7 um. Built and routed (layout 3, run sg_full3):
+14.1 ps setup at SS in the flow, no routing violation; the checks read 2.32% and 2.28% vectorless and 0.20% from
the workload. The whole sign-off on layout 3 (run sg_signoff2, ``--record``, 20 min 45 s) gave SIGNOFF OPEN with
25 checks passed and only the five pending items open: 45.93 mW, +21.9 ps setup at SS, +13.9 ps hold at FF.

Pins in the order of 1.2
------------------------

``speed_grade/pin_order.py`` compares the signal pins of two DEFs edge by edge. On layout 3 the grade's pins lay on
the edges of 1.2, but the pin placer had ordered the fifteen LLR pins of the east edge by the grade's netlist. The
grade's floorplan now keeps the slots that the placer chose on each edge and gives them to the pins in 1.2's order,
written into ``speed_grade/flow/floorplan.tcl`` from 1.2's final DEF; it moved 14 pins. Layout 4 (run sg_full4):
+16.1 ps setup at SS in the flow, 377 signal pins on 1.2's edges in its order (``make sg-check-pin-order``), and
``make sg-check-pin-order-fail`` sees the check fail on the same DEF with two LLR pins exchanged.

On layout 4, the sign-off's slack and power checks alone (run sg_power3, 10 min 48 s) gave +23.7 ps setup at SS,
+13.0 ps hold at FF and 45.65 mW over the window, and the own checks in the copy (run sg_checks5) passed: crossings
14.9 ps (SS) and 14.4 ps (FF) over 8,456 pairs, skew at most 26.6 ps (clk_qtr, SS), insertion at most 248.9 ps
(clk_qtr, SS), SLVT 13.6%, start utilization 0.5195 and aspect 1.299, vectorless drop 2.38% and 2.27% at FF,
workload drop 0.21% and 0.23%, loop 11 cycles, the reset run with the divider phase clean on both netlists, 6,367
scan flops in every chain with no bit wrong, and the hand-off check within 0.84 ps at SS and 0.45 ps at FF over
2,158 arcs. ``make sg-equiv-final`` gave EQUIVALENT for the final netlist of layout 3 against the grade's RTL.
The whole clean-checkout run is in ``runs/clean8.rst``.

Power against 1.2
-----------------

``make sg-breakdown SG_RUN=build/signoff/sg_power3`` and ``make pr-breakdown-final`` (1.2, run clean7), over each
one's streaming window at SS, in mW; every figure of each report.json is found again within 0.01 mW:

.. list-table::
   :header-rows: 1

   * - Group or threshold
     - 1.2 at 1.0 ns
     - Grade at 0.908 ns
   * - memories
     - 11.78
     - 12.32
   * - registers
     - 8.16
     - 9.46
   * - logic
     - 16.94
     - 21.13
   * - clock tree
     - 2.46 (226 cells)
     - 2.75 (375 cells)
   * - SLVT cells
     - 2.86 (3,493 cells)
     - 9.69 (11,061 cells)
   * - LVT cells
     - 11.84 (21,465 cells)
     - 13.15 (27,063 cells)
   * - RVT cells
     - 12.86 (55,046 cells)
     - 10.49 (43,186 cells)
   * - leakage
     - 1.28
     - 1.74
   * - all
     - 39.33
     - 45.65

The grade's logic is synthesized and repaired for the faster clock from the start, without 1.2's threshold recovery,
so it holds three times the SLVT cells of 1.2, and its leakage is 0.46 mW higher. The window's power meets the goal
of 46.0 mW by 0.35 mW.

Over the whole workload run, mostly configuration and ring read-back, ``make sg-measure-whole`` (run
sg_measure_whole on layout 4, the sign-off's power check alone with the limits of 1.1, which set no window, 8 min)
gave 29.88 mW at SS, leakage 2.00 mW, against 27.22 mW and 1.41 mW for release 1.2 (run pr_measure_final_whole2).
Internal power is 16.78 mW, switching 5.50 mW and the memories' stated figures 5.60 mW.
