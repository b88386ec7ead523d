Idstein-PDNP releases
=====================

Every release of ``pdnp`` is a level with a sign-off configuration of its own in ``signoff/``, and ``make signoff``
rebuilds each of them from a clean checkout. Release 1.0 is the block laid out from RTL to GDS. Releases 1.1 and 1.2 are
ECOs on the routed database of the release before, release 1.3 lays the function of 1.2 out again from synthesis with
clk_sym at 0.908 ns, and release 1.3.1 signs that layout off with a bench of its own. Release 1.4 implements the
function of 1.2 again in a 2:1 outline, and release 1.5 repairs three faults of the RTL of 1.2 and lays it out again in
1.2's die and pin sites. Release 1.6 mends the ring node's handshake after a read path reset over the function of 1.5
and lays it out again with the flow of 1.5 in the same die and pin sites. The files in rtl/ are frozen from commit
5627fd9. The patches of the later releases are applied to copies under ``build/``, so rtl/, tb/, model/ and constraints/
still build release 1.0.

.. list-table::
   :header-rows: 1

   * - Release
     - Level
     - Commit
     - State
     - Runs
   * - 1.0
     - ``pdnp``
     - fc2bf52
     - signed off
     - clean2, release1
   * - 1.1
     - ``pdnp_llr_limit``
     - 69e62ef
     - signed off
     - clean4, release4
   * - 1.2
     - ``pdnp_power_recovery``
     - 9af82fd
     - signed off
     - clean7, release8 (release7 on the clean6 build)
   * - 1.3
     - ``pdnp_speed_grade``
     - 2a8573a
     - not signed off
     - clean8, clean8b
   * - 1.3.1
     - ``pdnp_speed_grade``
     - bc0b593
     - signed off
     - clean9, release9
   * - 1.4
     - ``pdnp_dual``
     - 4c584ed
     - signed off
     - clean11, release10
   * - 1.5
     - ``pdnp_repair``
     - df390ee
     - signed off
     - repair1, clean12, release11
   * - 1.6
     - ``pdnp_ring_reset``
     - a68f850
     - signed off
     - ring_reset2, clean13, release13

Each table below names the run that made each of its figures. Run clean11 rebuilt releases 1.0 to 1.4 and found
the figures of each equal to those of its record and of the runs before (``runs/clean11.rst``), as run clean9 had
for releases 1.0 to 1.3.1 (``runs/clean9.rst``).

Release 1.0
-----------

Release 1.0 is signed off: ``make signoff`` from a clean checkout of commit fc2bf52 (run ``clean2``,
``runs/clean2.rst``) rebuilt it to GDS and gave ``SIGNOFF PASS`` with every check passed, every one of the project's
own checks passed on the same layout, and the final routed netlist was proven equal to the RTL. The release run on
the same build (run ``release1``) passed too, with 5 of 5 faults caught, and that commit is release 1.0.

.. image:: layout.png
   :alt: routed pdnp block with the registers of each unit coloured and the six memories along the south edge

The picture shows the routed block (M4 to M7 in grey) with the registers of each unit in colour: the branch-metric
array in blue across the west and centre, the ACS in red in a column east of it, the soft-output unit in green in the
east, the coefficient bank in amber and the LMS engine in magenta in the south centre, the statistics unit and loader
in cyan, the front end, register file and ring node in white, and the two pass-through stages in orange along the
north edge and above the memory row. The memories are the olive rectangles along the south edge.

Every figure comes from run clean2 at commit fc2bf52, 4 pattern conditions. "sign-off" is the whole run of the
sign-off command in clean2, "checks" is ``make checks`` on the same routed database, "bench" is the testbench run
inside sign-off and "hand-off" the reports of ``make handoff``. Paths through the memories rest on their typical-only
timing views, so their slack figures are estimates.

.. list-table::
   :header-rows: 1

   * - Target (SS 0.63 V 100 C with 5% OCV, hold also at FF)
     - Limit
     - Result
     - Run
   * - Setup slack, functional and shift modes, SS
     - 0 ps or more
     - +16.8 ps (func), +451 ps (shift)
     - clean2, sign-off
   * - Hold slack, both modes, FF and SS
     - 0 ps or more
     - +11.5 ps at FF, +29.7 ps at SS
     - clean2, sign-off
   * - Insertion delay clk_sym, clk_wr
     - 350 ps
     - 228.3 ps, 135.7 ps (SS)
     - clean2, checks
   * - Insertion delay clk_half, clk_qtr
     - 420 ps
     - 223.3 ps, 247.2 ps (SS)
     - clean2, checks
   * - Skew within each domain
     - 80 ps
     - 33.0 ps worst (clk_qtr, SS)
     - clean2, checks
   * - Arrival difference at every launch and capture pair of the synchronous crossings
     - 80 ps
     - 11.1 ps (SS), 9.3 ps (FF) over 8,396 pairs
     - clean2, checks and hand-off
   * - SLVT share of cells
     - 35%
     - 12.7%
     - clean2, checks
   * - Outline and starting utilization
     - 1.3 to 1 at 52%, die at most 24,000 um2
     - 1.301 at 52.0% (173.9 x 133.7 um core), die 23,908 um2
     - clean2, checks and sign-off
   * - Signal layers
     - M1 to M7
     - no signal wire on M8 or M9
     - clean2, sign-off
   * - Static IR drop per rail
     - 3%
     - 0.48% at SS from the workload's 29.5 mW (sign-off); 0.25% at FF from the workload's 36 mW, 2.84% at FF
       without activity (checks). Both powers average the whole workload run, mostly configuration and ring read-back
       with every clock running; while streaming, release 1.1 draws 42.07 mW at SS (run pr_measure_window, ``make
       pr-measure-window``), at which no drop has been computed
     - clean2
   * - Sample to LLR latency
     - 28 cycles
     - 22 cycles, every pair
     - clean2, bench
   * - Tentative decision to coefficient in use
     - 14 cycles
     - 11 cycles worst
     - clean2, checks
   * - Throughput
     - 2 bits per cycle
     - 2.000
     - clean2, bench
   * - Divider phase after reset
     - the constraints' edges ``{1 2 5}`` and ``{1 2 9}``
     - phase 0 at every release, no unknown control output
     - clean2, checks and hand-off
   * - Size
     - about 50,000 cells in the original estimate, about 80,000 as corrected from the first synthesis
     - 79,498 placed cells (73,745 synthesized)
     - clean2, sign-off
   * - DRC and LVS
     - no error beyond a stock block's
     - 0 router violations, DRC and LVS pass
     - clean2, sign-off

The original size estimate of about 50,000 cells was made before the RTL existed. The specification (section Size)
derives the corrected estimate by unit from the first synthesis: the soft-output unit and the branch-metric array are
larger than estimated, and the arithmetic is as specified. NUM_CONDITIONS stays at 4, the accepted value nearest the
original estimate.

After release 1.3.1 the DRC deck's draws ran again on the 1.0 layout (``runs/drc_draws1.rst``):

.. list-table::
   :header-rows: 1

   * - Target
     - Builds
   * - ``make drc-seeds``, ``make drc-windows``
     - the DRC deck's draws of seeds 1 to 30 on the 1.0 layout and the count of the windows judged; not part of
       ``make signoff``

Equivalence
~~~~~~~~~~~

Two netlists are proven equal to the RTL in full, with scan disabled, by the equivalence checker: the placed netlist
in CI (``make equiv``, at every landing) and the final routed netlist, after the clock tree, repair and the post-route
hold stage, in ``make signoff`` (``make equiv-final``, run clean2). The sign-off's own rtl check on the final netlist
compares most points by proof and the rest, among them the ACS decisions, on random cycles, and passes.

Release 1.1
-----------

LLR_LIMIT (0x0006, reset 31) limits the magnitude of every LLR, and ID reads version 2 (``doc/interface.rst``). The 1.0
RTL, bench, model, scripts and constraints are unchanged, so ``make`` still rebuilds release 1.0. The change is two
patches in ``eco/llr_limit/`` (the RTL, and the bench, model and generated cases), which ``make eco-copy`` applies to a
copy under ``build/eco/llr_limit``, and a scripted ECO on ``build/flow/11_final.odb`` (``make eco``, four saved
stages). The copy is synthesized with the 1.0 settings, the fan-in cones of the 25 changed registers and the five new
flops are copied into the routed database, the dead gates are swept, and the new cells are placed, clocked, stitched
into scan chain 0, repaired, routed and filled with every start cell locked. Its sign-off configuration is
``signoff/pdnp_llr_limit.toml`` with the locked ``signoff/pdnp_llr_limit.limits.toml``, a ``[frozen]`` table against
the 1.0 layout and its own goals.

.. image:: layout_llr_limit.png
   :alt: the ECO's cells over the routed block: the new gates in orange, the limit flops in yellow and the LLR
         registers in green

Release 1.1 is signed off and is commit 69e62ef: ``make signoff`` from a clean checkout of that commit (run
``clean4``, ``runs/clean4.rst``, 64 min 41 s on 8 threads) rebuilt release 1.0 with its recorded figures, the ECO on
it, and gave SIGNOFF PASS for ``pdnp`` and for ``pdnp_llr_limit`` with every own check passed on both layouts and
EQUIVALENT for both final netlists. ``signoff run signoff/pdnp_llr_limit.toml --release`` on that build (run
``release4``) gave SIGNOFF PASS with every fault caught. The figures below are from run ``eco_llr_limit1``
(``runs/eco_llr_limit1.rst``), the first whole sign-off of the ECO layout at commit 767e3df, and clean4 rebuilt the
same layout and figures (its ``record`` check compared 17 of them). Paths through the memories are estimates, as
for 1.0.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
     - Run
   * - Setup and hold slack, both modes, SS and FF
     - 0 ps or more
     - +16.8 ps setup at SS, +11.5 ps hold at FF; worst new path +19.2 ps (LLR cone)
     - eco_llr_limit1, sign-off and ``make eco-paths``
   * - Insertion delay, skew
     - 350 and 420 ps, 80 ps
     - clk_qtr 247.8 ps, skew 32.9 ps worst (SS)
     - eco_llr_limit1, ``make eco-checks``
   * - Crossing arrivals, every pair
     - 80 ps
     - 17.6 ps (SS, the new clk_qtr to clk_sym pairs), 9.0 ps (FF) over 8,456 pairs
     - eco_llr_limit1, ``make eco-checks``
   * - SLVT share, static IR drop
     - 35%, 3%
     - 12.7%; 0.25% at FF from the workload, 2.84% vectorless
     - eco_llr_limit1, ``make eco-checks``
   * - Latency, loop, throughput
     - 28 and 14 cycles, 2 bits per cycle
     - 22, 11, 2.000
     - eco_llr_limit1, bench and ``make eco-checks``
   * - ECO goals
     - cells_moved 0, cells_added 580, nets_rerouted 1,550
     - 0, 547, 1,533
     - eco_llr_limit1, sign-off
   * - Pins and outline against 1.0
     - unchanged
     - 0 pins moved or unmatched, outline unchanged
     - eco_llr_limit1, ``make eco-checks``
   * - Final netlist against the patched RTL
     - equal
     - EQUIVALENT
     - eco_llr_limit1 and clean4, ``make eco-equiv-final``
   * - Timing views against 1.0
     - no arc added, lost or related to another clock
     - none; wr_out clock-to-output moved by +9.5 to -8.2 ps at SS and +3.8 to -3.3 ps at FF, other arcs by at
       most 1.3 ps
     - clean4 build, ``make eco-view-changes``

The picture is drawn by ``make eco-region-picture``. The release's own make targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Builds
   * - ``make eco``, ``make eco-handoff``, ``make eco-checks``
     - the ECO's four stages on the 1.0 database, its hand-off folder and the own checks on it
       (``signoff/checks/README.rst``)
   * - ``make eco-view-changes``
     - the timing views of 1.1 against those of 1.0, arc by arc, listed by port
   * - ``make eco-check-scripts-fail``
     - the bad inputs of the comparisons with 1.0, each of which must fail
   * - ``make eco-drc-seeds``, ``make eco-drc-windows``, ``make eco-drc-windows-fail``
     - after release 1.3.1: the DRC deck's draws of seeds 1 to 30 on the 1.1 layout, the count of the windows judged
       with those that hold the ECO's new cells, and the bad input of that count; none is part of ``make signoff``

Release 1.2
-----------

Release 1.2 recovers power without any change of function, ports, outline, placement or latency, as a second ECO on
the routed 1.1 database (``build/eco/llr_limit/flow/15_eco_final.odb``). ID still reads version 2. The RTL patch in
``eco/power_recovery/`` gives each coefficient memory a clock gate enabled by its chip enable (``doc/spec.rst``),
and ``make pr-copy`` applies it on top of the 1.1 patches to a copy under ``build/eco/power_recovery``. The ECO
(``make pr``, five saved stages) takes the fillers out and locks every start cell, puts an SLVT ICGx8DC with an AO21
enable in the place of each memory's own clock buffer, moves cells outside the clock tree and off the port paths one
threshold up in rounds, held to 5 ps of setup in the flow at SS in both modes, reroutes the eleven nets of the new
cells, refills and extracts. Its sign-off configuration is ``signoff/pdnp_power_recovery.toml`` with the locked
``signoff/pdnp_power_recovery.limits.toml``, whose power goals hold over the streaming window of the workload run,
a ``[frozen]`` table against the 1.1 layout and its own goals. The measurements, derivations and runs are in
``runs/power_recovery1.rst``.

.. image:: layout_power_recovery.png
   :alt: the 1.2 layout by threshold: RVT in blue, LVT in green, SLVT in red, cells moved from SLVT to LVT in amber
         and from LVT to RVT in light blue

Release 1.2 is commit 9af82fd. ``make signoff`` ran once, without a stop, from a clean clone of commit 99d6ea0, which
adds only documents to it (run ``clean7``, ``runs/clean7.rst``, 78 min on 8 threads): it rebuilt releases 1.0, 1.1
and 1.2 and gave SIGNOFF PASS for ``pdnp``, ``pdnp_llr_limit`` and ``pdnp_power_recovery``, each with its record
compared and its figures unchanged, every own check passed on all three layouts, and EQUIVALENT for each final
netlist. ``signoff run signoff/pdnp_power_recovery.toml --release`` on the clean7 build with a clean checkout of
99d6ea0 (run ``release8``) gave SIGNOFF PASS with 31 checks, lock included, and 3 of 3 faults caught, as run
``release7`` had at commit 9af82fd on the build of the earlier run ``clean6`` (``runs/clean6.rst``). clean6 reached
1.2 only when continued in the same clone after ``make signoff`` was given the 1.2 synthesis (commit f809360), and
the release run before release7 (``release6``) failed only on the IR fault, whose copy lacked a file that the route
stage reads. The figures below are from run ``pr_record`` (``signoff run signoff/pdnp_power_recovery.toml --record``,
SIGNOFF PASS, 30 checks) on the 1.2 layout at commit 8fbd1b4, and from ``make pr-checks``, ``make pr-equiv-final``
and ``make pr-view-changes`` on the same layout; clean7 made each of them again, equal. Power and the memory paths
rest on the typical-only memory views and the stated memory figures, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2
     - Run
   * - Power at SS over the streaming window
     - 40.0 mW
     - 39.33 mW (1.1: 42.07 mW); over the whole run 27.22 mW (1.1: 29.53 mW, run pr_measure_final_whole)
     - pr_record, sign-off power
   * - Leakage at SS over the window
     - 1.35 mW
     - 1.28 mW (1.1: 1.63 mW)
     - pr_record, sign-off power
   * - Setup and hold slack, both modes, SS and FF
     - 0 ps or more
     - +10.2 ps setup at SS, +11.4 ps hold at FF (1.1: +16.8, +11.5)
     - pr_record, sign-off
   * - Insertion delay, skew, memory pins included
     - 350 and 420 ps, 80 ps
     - clk_qtr 247.8 ps, skew 32.9 ps worst (SS), as in 1.1
     - ``make pr-checks``
   * - Crossing arrivals, every pair
     - 80 ps
     - 17.7 ps (SS), 9.0 ps (FF) over 8,456 pairs
     - ``make pr-checks``
   * - SLVT share, static IR drop
     - 35%, 3%
     - 4.4%; 0.49% at SS at the window's power (sign-off), 0.25% at FF from the workload and 2.82% vectorless (checks)
     - pr_record and ``make pr-checks``
   * - Latency, loop, throughput
     - 28 and 14 cycles, 2 bits per cycle
     - 22, 11, 2.000
     - pr_record bench and ``make pr-checks``
   * - ECO goals
     - cells_moved 0, cells_added 12, nets_rerouted 40
     - 0, 4, 18; 2 cells removed, 15,228 resized
     - pr_record, sign-off
   * - Pins and outline against 1.1
     - unchanged
     - 0 pins moved or unmatched, outline unchanged
     - ``make pr-checks``
   * - Final netlist against the twice-patched RTL
     - equal
     - EQUIVALENT
     - ``make pr-equiv-final``
   * - Timing views against 1.1
     - no arc added, lost or related to another clock, 2.0 ps
     - none; largest change 1.8 ps at SS (wr_out[14]) and 0.8 ps at FF
     - ``make pr-view-changes``

The picture is drawn by ``make pr-vt-picture``. The release's own make targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Builds
   * - ``make pr``, ``make pr-handoff``, ``make pr-checks``, ``make pr-equiv-final``
     - the ECO's five stages on the 1.1 database, its hand-off folder, the own checks on it and the proof of its final
       netlist against the twice-patched RTL
   * - ``make pr-view-changes``
     - the timing views of 1.2 against those of 1.1, arc by arc, with a tolerance of 2.0 ps
   * - ``make pr-measure-window``, ``make pr-measure-whole``, ``make pr-measure-final-whole``, ``make pr-breakdown-*``
     - power of 1.1 over the streaming window and the whole run, of 1.2 over the whole run, and their breakdowns by
       unit, group, threshold and kind; ``make pr-breakdown-fail`` runs the breakdown's bad inputs
   * - ``make pr-gate-choice``, ``make pr-margin``, ``make pr-vt-gain``, ``make pr-paths``
     - the memory gate's cell, the recovery margin against the sign-off, the gain of a list of threshold swaps and the
       endpoints near their limit on 1.1 and 1.2
   * - ``signoff run signoff/pdnp_power_recovery.toml --release``
     - after ``make signoff``, the release bars of 1.2, with every fault of its configuration planted
   * - ``make pr-drc-seeds``, ``make pr-drc-windows``, ``make pr-drc-windows-fail``
     - after release 1.3.1: the DRC deck's draws of seeds 1 to 30 on the 1.2 layout, the count of the windows judged
       with those that hold the ECO's new cells, and the bad input of that count; none is part of ``make signoff``

Release 1.3: the 1.1 GHz speed grade
------------------------------------

.. image:: layout_speed_grade.png
   :alt: routed speed grade of pdnp, the same arrangement of units on a slightly larger die

Release 1.3 implements the function of release 1.2 again from synthesis to GDS with clk_sym at 0.908 ns (1.101 GHz,
2.2 Gb/s), clk_half at 1.816 ns and clk_qtr at 3.632 ns, as the level ``pdnp_speed_grade``
(``signoff/pdnp_speed_grade.toml`` with the locked ``signoff/pdnp_speed_grade.limits.toml``). The picture shows the
grade's routed block, drawn as the block's in section Release 1.0 (``make doc/layout_speed_grade.png``): the units
keep their places. ``make sg-copy`` (``speed_grade/grade.mk``) lays out a copy of the project's root in
``build/speed_grade`` with the twice-patched sources of 1.2, the flow and the checks, the grade's constraints
(``speed_grade/constraints``) and its floorplan, power grid, clock-tree and path-class scripts (``speed_grade/flow``)
over the block's, and ``design.json`` giving clk_sym as 0.908 ns. The flow and the checks then run inside the copy as
they are (``make sg-gds``, ``make sg-checks`` and so on), so rtl/, tb/, model/, constraints/, flow/ and eco/ read as
before to releases 1.0 to 1.2. What was run and decided is in ``runs/speed_grade1.rst``:

- Synthesized and placed at 0.908 ns from the first run, every class of path was positive at the first placement
  (+25.6 ps at SS with scan flops, clock gates, derates and uncertainty, ideal clocks). No combinational RTL patch,
  no synthesis setting of its own and no useful skew were needed; no register was added, removed or retimed.
- Each coefficient memory's gate is its memory's clock driver in the tree, fed beside the nearest clk_qtr leaf, its
  cell chosen among twelve by the memory pin's arrival against that leaf's registers at SS and FF (design review
  T2).
- The block's power grid gave 3.05% and 3.38% in the own vectorless drop check at FF. Compared on the routed grade,
  M6 straps at 2.7 um with M5 at 1.62 um brought it to 2.38% and 2.27%.
- The pin placer ordered the LLR pins by the grade's netlist; the floorplan now gives the slots on each edge to the
  pins in the order of 1.2 (``speed_grade/pin_order.py`` checks it against 1.2's final DEF).

The grade's figures are those of run clean8, ``make signoff`` from a clean clone of commit 84ffea4
(``runs/clean8.rst``), and of run clean8b, the grade's part of it again on the same build at the commit that renewed
its record; paths through the memories and the power rest on the typical-only memory views and the
memories' stated figures, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3
     - Run
   * - Setup and hold slack, both modes, SS and FF
     - 0 ps or more
     - +23.7 ps setup (func, SS), +13.0 ps hold (FF)
     - clean8, sign-off slack
   * - Port budgets, samples in and LLRs out, at 0.908 ns
     - 450 ps and 500 ps
     - met with +193.5 ps and +197.2 ps of setup at SS
     - clean8, sign-off slack; hand-off interface report
   * - Insertion delay, skew, memory pins included
     - 350 and 420 ps, 80 ps
     - at most 248.9 ps (clk_qtr, SS), skew at most 26.6 ps
     - clean8b, ``make sg-checks``
   * - Crossing arrivals, every pair
     - 80 ps
     - 14.9 ps (SS), 14.4 ps (FF) over 8,456 pairs
     - clean8b, ``make sg-checks``
   * - SLVT share
     - 35%
     - 13.6%
     - clean8b, ``make sg-checks``
   * - Static IR drop
     - 3% per rail
     - 0.32% at SS at the window's power (sign-off); own check at FF: 0.21% and 0.23% from the workload,
       2.38% and 2.27% vectorless
     - clean8, sign-off ir; clean8b, ``make sg-checks``
   * - Signals on M1 to M7
     - M7
     - met
     - clean8, sign-off routing
   * - Latency, loop, throughput
     - 28 and 14 cycles, 2 bits per cycle
     - 22, 11, 2.000
     - clean8, bench; clean8b, ``make sg-checks``
   * - Outline
     - 1.3:1 at 52%, die at most 26,500 um2, pins on 1.2's edges in its order
     - 1.299 at 51.95%, 24,925 um2, 377 pins, 0 off edge, 0 out of order
     - clean8b, ``make sg-checks``, ``make sg-check-pin-order``
   * - Power at SS over the window (5,266 to 8,898 ns)
     - 46.0 mW
     - 45.65 mW, leakage 1.74 mW (1.2: 39.33 and 1.28 mW); whole run 29.88 mW (1.2: 27.22 mW)
     - clean8, sign-off power; run sg_measure_whole
   * - Final netlist against the grade's RTL
     - equal
     - EQUIVALENT
     - clean8b, ``make sg-equiv-final``
   * - Bench at 0.908 ns, gate-level runs, coverage, mutants
     - every run passes
     - 11 of 12 runs pass; ``test=limit`` fails, so coverage and mutants cannot run (open in 1.3; the five rows of
       ``tb/pending`` were removed in 1.3.1)
     - clean8, sign-off bench, gatesim, coverage, mutants

The grade is not signed off. Its sign-off passed every check but bench, gatesim, coverage and mutants, which stay
open, all on the one run ``test=limit`` of the locked bench of release 1.1 (in clean8 also the record of one figure,
renewed since: ``runs/clean8.rst``). That run streams 2,552 clk_sym cycles while it makes ten LLR_LIMIT writes over
the ring, each of which takes a fixed number of 10 ns clk_ring edges. At 0.908 ns the stream is 9% shorter in time and
the tenth write no longer fits ('stream too short for LLR_LIMIT write 9'). It fails on the RTL of release 1.2, so no
layout or combinational change can move it, and the bench and its cases are locked. Run at every even picosecond from
0.908 to 1.0 ns, it passes at 0.912, 0.918, 0.926 to 0.938 ns and at every period from 0.942 ns on, and fails at the
others below 0.942 ns. With the bench as it stands, the grade could be signed off from 0.942 ns (1.062 GHz, 2.12 Gb/s)
on, the period at which every bench run passes; a sign-off at that period was not run, since the locked limits name
0.908 ns. ``signoff run signoff/pdnp_speed_grade.toml --release`` requires nothing open, so it was not run. Release
1.3 is commit 2a8573a, delivered from the best routed database, ``build/speed_grade/build/flow/11_final`` of the
clean8 build (runs clean8 and clean8b, ``runs/clean8.rst``), not signed off.

Release 1.3.1: the speed grade signed off
-----------------------------------------

Release 1.3.1 is the grade of release 1.3, the same layout, signed off at clk_sym 0.908 ns with the grade's own
bench. The locked bench's run ``test=limit`` (release 1.1) streams an in-flight case of 2,552 clk_sym cycles while
it makes ten LLR_LIMIT writes over the ring, and at 0.908 ns the case ends before the tenth write can start, on the
RTL of 1.2 itself (design review T5). ``speed_grade/bench.patch``, applied in the grade's copy after the patches of
1.1 and 1.2, lengthens that case to 3,394 cycles (3,200 pairs), generated again by the case generator of 1.1 from
the model, and points the bench at the grade's copy for its cases; no check of the bench, the run's guard included,
and no other run or case changes, and releases 1.0 to 1.2 keep their bench. The length is derived in
``doc/spec.rst`` (section The speed grade's bench): at most 24 clk_ring edges a write, so 2,863 cycles at 0.900 ns,
with 22% margin on the writes' time. No layout stage ran again: the grade's database is that of release 1.3.

Before the patched bench was used (``make sg-bench-periods``, ``make sg-bench-guard-fail``, run sg131_periods,
``runs/speed_grade2.rst``): run ``test=limit`` passed at every even picosecond from 0.900 to 1.000 ns with four seeds
each (204 runs, the project's simulator; the sign-off's build of the bench passed the same 51 periods at its seed);
all twelve runs passed at 0.908 ns on the grade's RTL and at 1.000 ns on the RTL of 1.2, with the workload's cycles,
first edge, latency and throughput equal to the locked bench's; and the locked case at 0.908 ns still failed on the
guard ('stream too short for LLR_LIMIT write 9').

The figures are those of run clean9, ``make signoff`` from a clean clone of commit bc0b593 (2 h 8 min, every step
passed; ``runs/clean9.rst``), and the grade's record comes from run sg131_record, one whole ``--record`` run on the
final layout (``runs/speed_grade2.rst``), which clean9 compared. Paths through the memories and the power rest on the
typical-only memory views and the memories' stated figures, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3.1
     - Run
   * - Setup and hold slack, both modes, SS and FF
     - 0 ps or more
     - +23.7 ps setup (func, SS), +13.0 ps hold (FF)
     - clean9, sign-off slack
   * - Port budgets, samples in and LLRs out, at 0.908 ns
     - 450 ps and 500 ps
     - met with +193.5 ps and +197.2 ps of setup at SS
     - clean9, sign-off slack; hand-off interface report
   * - Insertion delay, skew, memory pins included
     - 350 and 420 ps, 80 ps
     - at most 248.9 ps (clk_qtr, SS), skew at most 26.6 ps
     - clean9, ``make sg-checks``
   * - Crossing arrivals, every pair
     - 80 ps
     - 14.9 ps (SS), 14.4 ps (FF) over 8,456 pairs
     - clean9, ``make sg-checks``
   * - SLVT share
     - 35%
     - 13.6%
     - clean9, ``make sg-checks``
   * - Static IR drop
     - 3% per rail
     - 0.32% at SS at the window's power (sign-off); own check at FF: 0.21% and 0.23% from the workload,
       2.38% and 2.27% vectorless
     - clean9, sign-off ir; ``make sg-checks``
   * - Signals on M1 to M7
     - M7
     - met
     - clean9, sign-off routing
   * - Latency, loop, throughput
     - 28 and 14 cycles, 2 bits per cycle
     - 22, 11, 2.000
     - clean9, bench; ``make sg-checks``
   * - Outline
     - 1.3:1 at 52%, die at most 26,500 um2, pins on 1.2's edges in its order
     - 1.299 at 51.95%, 24,925 um2, 377 pins, 0 off edge, 0 out of order
     - clean9, ``make sg-checks``, ``make sg-check-pin-order``
   * - Power at SS over the window (5,266 to 8,898 ns)
     - 46.0 mW
     - 45.65 mW, leakage 1.74 mW (1.2: 39.33 and 1.28 mW); whole run 29.88 mW (1.2: 27.22 mW)
     - clean9, sign-off power, ``make sg-power-compare``; run sg_measure_whole
   * - Final netlist against the grade's RTL
     - equal
     - EQUIVALENT
     - clean9, ``make sg-equiv-final``
   * - Bench at 0.908 ns (the grade's bench), gate-level runs on the synthesized and final netlists
     - every run passes
     - 12 of 12 runs; 24 of 24 gate-level runs from three random starts and all ones
     - clean9, sign-off bench and gatesim
   * - Coverage, mutants
     - 90% of lines and branches; 26 of 30 and 14 of 20 caught
     - 100% of 691 lines and 262 branches; 30 of 30 and 19 of 20 (mutant 93 survives, ``tb/pending``)
     - clean9, sign-off coverage and mutants
   * - Sign-off, release bars
     - SIGNOFF PASS; ``--release`` passes, every fault caught
     - SIGNOFF PASS with 29 checks; ``--release`` SIGNOFF PASS with 29 checks, 3 of 3 faults caught (with the
       lock compared, 30 checks: run sg_release_try)
     - clean9; release9

The grade's power over the window against 1.2's (``make sg-power-compare``, ``build/speed_grade/measure``): 1.2's
internal and switching power scaled to the grade's period comes to 42.62 mW, and the grade draws 3.04 mW more, of which
2.51 mW is in the logic (leakage 0.65 against 0.34 mW) and 0.49 mW in the registers; by threshold, the grade has
11,061 SLVT cells drawing 9.69 mW (1.2: 3,493 and 2.86 mW) against 43,186 RVT cells (1.2: 55,046). Leakage is
1.74 mW against 1.28 mW, 0.42 mW of the rise in SLVT cells. The table is in ``runs/speed_grade2.rst``.

Release 1.3.1 is commit bc0b593: ``make signoff`` from a clean clone of it gave SIGNOFF PASS for all four
configurations, the first three with their figures unchanged (run clean9), and ``signoff run
signoff/pdnp_speed_grade.toml --release`` passed on that build (run release9).

The grade's own make targets, of releases 1.3 and 1.3.1:

.. list-table::
   :header-rows: 1

   * - Target
     - Builds
   * - ``make sg-copy``, ``make sg-TARGET``
     - release 1.3: the grade's copy in ``build/speed_grade``, and any target of the flow or the checks run inside it
       (``make sg-gds``, ``make sg-handoff``, ``make sg-checks``, ``make sg-equiv-final``, ``make sg-path_classes``)
   * - ``make signoff-speed-grade``
     - releases 1.3 and 1.3.1 alone: the grade's stages, hand-off, whole sign-off, own checks, pin-order check,
       view and power comparisons with 1.2 and the bench's periods, each with its bad input, proof of the final
       netlist and power breakdown; ``make signoff`` runs it after releases 1.0 to 1.2
   * - ``make sg-ci``, ``make sg-ci-signoff``
     - the grade's steps of CI, and its source checks, which ``make signoff`` runs inside the grade's sign-off
   * - ``make sg-breakdown``, ``make sg-measure-whole``
     - the grade's power over the window by unit, group, threshold and kind, and over the whole workload run
   * - ``make sg-check-pin-order``, ``make sg-check-pin-order-fail``
     - the grade's signal pins against the edges and order of 1.2's final DEF, and the same on two exchanged pins
   * - ``make sg-bench-periods``, ``make sg-bench-guard-fail``, ``make sg-bench-ci``
     - release 1.3.1: the grade's bench, run ``test=limit`` at every even picosecond from 0.900 to 1.000 ns and all
       twelve runs at 0.908 and 1.000 ns; the locked in-flight case on the guard; the CI part of both
   * - ``make sg-view-changes``, ``make sg-power-compare``, each with ``-fail``
     - the grade's timing views against 1.2's arc by arc, and its power over the window against 1.2's by group, unit
       and threshold; each on its bad input
   * - ``make sg-view-extrapolated``, ``make sg-view-extrapolated-fail``
     - the same comparison with the points outside the other table's axes read by linear extrapolation, and its bad
       input (after release 1.3.1, not part of ``make signoff``)
   * - ``make sg-drc-seeds``, ``make sg-drc-windows``, ``make sg-drc-windows-fail``
     - the DRC deck's draws of seeds 1 to 30 on the grade's layout, the count of the windows judged, and its bad input
   * - ``signoff run signoff/pdnp_speed_grade.toml --release``
     - after ``make signoff``, the release bars of the grade, with every fault of its configuration planted
   * - ``make doc/layout_speed_grade.png``
     - the grade's picture above, drawn by KLayout from its final DEF

Release 1.4: the dual-actuator derivative
-----------------------------------------

.. image:: layout_dual.png
   :alt: routed pdnp_dual block, 2:1, with the registers of each unit coloured and the six memories along the south
         edge outside the middle third

Release 1.4 is the level ``pdnp_dual``: the function of release 1.2 (the twice-patched RTL, ID version 2, the
coefficient memory gates) at 1.0 GHz, implemented again from synthesis to GDS in a 2:1 outline for a column of two
detectors, with 66 islands of spare cells for metal-only ECOs. It is built in its own copy of the project
(``dual/dual.mk`` over ``flow/derivative.mk``, the mechanism that the speed grade now shares), with the sources of
release 1.2, its locked bench unchanged, and the derivative's constraints and layout scripts (``dual/constraints``,
``dual/flow``) over the block's. Its locked limits (``signoff/pdnp_dual.limits.toml``) add to 1.2's a die of at most
25,000 um2, a static drop of 2% per rail and an output delay of 1.1 ns on wr_out, and keep 1.2's power goals. The
outline, floorplan, grid, clock plan, spare cells, recovery and pair budgets are derived in ``doc/spec.rst`` (Dual-actuator
derivative), and the runs that decided them are in ``runs/dual1.rst``.

The figures below are those of run dual2, the layout that the developers' build made from commit 4970bbc and signed
off with ``--record`` (every check but the faults passing, the scan fault then fixed), with the own checks on it.
Run clean11, ``make signoff`` from a clean clone of commit 4c584ed, built the same layout again from synthesis and
found every figure below again, the sign-off's record of dual2 among them (17 of 17), with SIGNOFF PASS (29 checks)
and every own check and bad input passing (``runs/clean11.rst``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Runs dual2 and clean11
   * - Setup slack at SS, both modes
     - 0 ps or more
     - +10.3 ps (func), +441.2 ps (shift)
   * - Hold slack at FF
     - 0 ps or more
     - +13.3 ps
   * - Insertion delay at SS, clk_sym and clk_qtr (own check)
     - 350 and 420 ps
     - 231.3 ps and 243.8 ps (trial tree at placement in run dual1: 250.0 and 273.3 ps)
   * - Skew within each domain at SS (own check)
     - 80 ps
     - 21.8 ps (clk_qtr)
   * - Crossing pairs, SS and FF (own check)
     - 80 ps
     - 12.1 ps, 14.8 ps
   * - Static drop, sign-off at SS over the window
     - 2%
     - 0.32% (2.0 mV)
   * - Static drop at FF, own check, workload and vectorless
     - 2%
     - 0.18% (VDD), 0.20% (VSS); 1.91% vectorless
   * - Power and leakage at SS over the window, 5,270 to 9,270 ns
     - 40.0 mW, 1.35 mW
     - 39.19 mW, 1.25 mW (1.2: 39.33 mW, 1.28 mW; ``make dual-power-compare``)
   * - Power and leakage at SS over the whole workload run
     - none
     - 27.13 mW, 1.37 mW (1.2: 27.22 mW, 1.41 mW; run dual_measure_whole after the release, ``make
       dual-measure-whole``)
   * - SLVT share of cells
     - 35%
     - 3.8%
   * - Outline, starting utilization, die
     - 2:1 at 52%, 25,000 um2
     - 2.000 at 51.98%, 219.726 x 110.970 um, 24,383 um2
   * - Latency, loop, throughput
     - 28 cycles, 14 cycles, 2 bits a cycle
     - 22, 11, 2.000
   * - Spare cells (own check)
     - about 1% of the cell area, every register within about 20 um of an island
     - 66 islands, 924 cells, 96.2 um2 (0.92%), farthest register 18.77 um, every spare as inserted
   * - wr_out under wr_in (own check)
     - one M7 track, 0.064 um
     - 0.000 um for all 144 bits
   * - Stacked pair (``make dual-pair``)
     - no router violation, bus met at SS and FF
     - 0 violations; setup +1,529.9 ps at SS, hold +131.3 ps at FF
   * - Final netlist against the twice-patched RTL
     - equal
     - EQUIVALENT (``make dual-equiv-final``)
   * - Timing views against 1.2's, arc by arc
     - no arc lost, added or related to another clock
     - 2,158 arcs at each corner, none lost, added or re-related (``make dual-view-changes``)

The threshold recovery raised 6,754 SLVT cells to LVT and 9,154 LVT cells to RVT in run dual2 (``recover`` stage,
``reports/recover_swaps.txt``) at a margin of 5 ps, against which the flow's extracted slack read at most 1.7 ps
above the sign-off's (``make dual-recover-margin``).

Release 1.4 is signed off: ``make signoff`` from a clean clone of commit 4c584ed with an empty HOME (run clean11,
3 h 24 min, every step passed; ``runs/clean11.rst``) rebuilt releases 1.0 to 1.3.1 with their figures unchanged and
the grade with its ring run, built the derivative from synthesis to GDS, and gave SIGNOFF PASS for all five
configurations, with every own check and bad input passing on each layout and each final netlist EQUIVALENT.
``signoff run signoff/pdnp_dual.toml --release`` on that build passed with 29 checks and 4 of 4 faults caught (run
release10), and the same bars with the lock compared passed on that build from a clone beside the lock (run
release10_lock, 30 checks). That commit is release 1.4.

The derivative's own targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Builds or checks
   * - ``make dual-place``, ``make dual-gds``, ``make dual-handoff``
     - its flow in the copy through placement or to GDS, and its hand-off folder
   * - ``make signoff-dual``
     - the above, ``make dual-ci``, the whole sign-off and every own check below with its bad input
   * - ``make dual-ci``
     - the flow through placement, the constraint audit, early sign-off and the proof of the placed netlist
   * - ``make dual-checks``
     - the project's own checks inside the copy (crossings, clock tree, floorplan at 2:1, drop at FF, loop, reset,
       scan without the spares, hand-off views)
   * - ``make dual-check-spares``, ``make dual-check-pin-column``, ``make dual-pair``
     - spare cells, wr_out under wr_in, the stacked pair; each with a ``-fail`` target on its bad inputs
   * - ``make dual-view-changes``, ``make dual-power-compare``, ``make dual-recover-margin``
     - the views and the window's power against 1.2's, and the recovery margin against the sign-off
   * - ``make dual-drc-seeds``, ``make dual-drc-windows``, ``make dual-measure-whole``
     - after the release: the DRC deck's draws of DUAL_DRC_SEEDS and the windows that they judged, and the power
       over the whole workload run with 1.1's limits, which set no window; none is part of ``make signoff``

Release 1.5: the repair of release 1.2
--------------------------------------

.. image:: layout_repair.png
   :alt: routed pdnp_repair block with the registers of each unit coloured and the six memories along the south edge

Release 1.5 is the level ``pdnp_repair``: the function of release 1.2 with three faults of its RTL repaired, laid out
again from synthesis at 1.0 GHz in release 1.2's die, core and pin sites, so that it replaces 1.2 in place. The
faults, each seen at the ports, and their repairs (``eco/repair/rtl.patch``, ``runs/repair1.rst``):

.. list-table::
   :header-rows: 1

   * - Fault in releases 1.2, 1.3.1 and 1.4
     - Repair
   * - A short frame, which an upstream node's ring reset makes, could let a third frame take the answer slot of an
       earlier frame, so an executed request was answered 0x03 and a read could come back 0x03 with zero data.
     - Four answer slots, handed out in turn at request events, each held until its frame's last tagged byte has
       left the forwarding line, for every frame length from 1 to 8 bytes.
   * - An LMS_STEP write while records stream could give a record a dV shift of neither the old nor the new value.
     - Every record takes all three shifts as LMS_STEP stands just before its edge H + 4.
   * - Bits at release depths 1 to 3 could leave with a magnitude above their max-log value, by up to 27.
     - The end term includes the paths held in the reliability of end states whose survivor agrees with the hard
       decision (``doc/spec.rst``, Release). The magnitude is never above the max-log value; the rounding of its
       terms to LLR units can leave it one or two units below.

The level is built in its own copy (``repair/repair.mk`` over ``flow/derivative.mk``) from the sources of release 1.2
with the repair's two patches. ``eco/repair/bench.patch`` corrects the model, adds its max-log self-check, the cases
``bursts`` and ``stepwrite`` and the ring run's short-frame tests, and regenerates every case through the generator;
on the RTL of 1.2 the patched bench fails in six of its twelve runs, and on the repaired RTL every run passes. The
floorplan takes the die, the core and every signal pin's site from ``repair/flow/pin_sites.tcl``, written from 1.2's
final database by ``make repair-pin-sites``, and the rest of the flow is the block's with the derivative's clock tree
for the gated memories and its threshold recovery (``repair/flow``). The locked limits
(``signoff/pdnp_repair.limits.toml``) are those of release 1.2. The ECO scripts of releases 1.1 and 1.2 are not used
by this layout; they run in ``make signoff``, which rebuilds those releases.

The figures are those of run repair1, the whole sign-off at commit efa22db of the layout that the developers' build
made from the sources of commit b1d0f00 (``runs/repair1.rst``), with the own checks on it.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Run repair1
   * - Setup slack at SS, both modes
     - 0 ps or more
     - +10.8 ps (func), +451.0 ps (shift)
   * - Hold slack at FF
     - 0 ps or more
     - +14.0 ps
   * - Insertion delay at SS, clk_qtr (own check)
     - 420 ps
     - 242.4 ps
   * - Skew within each domain at SS (own check)
     - 80 ps
     - 32.1 ps (clk_qtr)
   * - Crossing pairs, SS and FF (own check)
     - 80 ps
     - 7.2 ps, 9.0 ps
   * - Static drop, sign-off at SS over the window
     - 3%
     - 0.49% (3.1 mV)
   * - Static drop at FF, own check, workload and vectorless
     - 3%
     - 0.21% (VDD), 0.22% (VSS); 2.46% and 2.88% vectorless
   * - Power and leakage at SS over the window, 5,270 to 9,270 ns
     - 40.0 mW, 1.35 mW
     - 39.29 mW, 1.32 mW (1.2: 39.33 mW, 1.28 mW)
   * - SLVT share of cells
     - 35%
     - 4.8%
   * - Outline, starting utilization, die
     - 1.3:1, 24,000 um2
     - 1.301 at 52.50%, 176.040 x 135.810 um, 23,908 um2, the die of 1.2
   * - Signal pins (own check, ``make repair-check-pin-sites``)
     - at the sites of 1.2
     - all 377 on the same layer, shape and location as in 1.2's final DEF
   * - Latency, loop, throughput
     - 28 cycles, 14 cycles, 2 bits a cycle
     - 22, 11, 2.000
   * - Final netlist against the repaired RTL
     - equal
     - EQUIVALENT (``make repair-equiv-final``)
   * - Timing views against 1.2's, arc by arc
     - no arc lost, added or related to another clock
     - 2,158 arcs at each corner, none lost, added or re-related (``make repair-view-changes``)
   * - Bench, gate-level runs, coverage, mutants
     - every run passes; 90%; 26 of 30 and 14 of 20 caught
     - 12 of 12 runs, 24 of 24 gate-level runs; 100% of lines and branches; 100% and 100%
   * - Sign-off
     - SIGNOFF PASS
     - PASS, 30 checks, 4 of 4 faults caught

The threshold recovery raised 7,299 SLVT cells to LVT and 10,159 LVT cells to RVT at its margin of 5 ps, against
which the flow's extracted slack read at most 0.7 ps above the sign-off's over the 50 endpoints nearest the limit
(``make repair-recover-margin``). The unrepaired RTL of 1.2 through the same flow drew 38.97 mW and 1.27 mW of
leakage (run repair_base), so the repair costs 0.33 mW and 0.06 mW of leakage over the window.

Release 1.5 is commit df390ee. Run repair1 signed its layout off on the developers' build with ``--record`` (SIGNOFF
PASS, 29 checks). Run clean12, ``make pr-gds`` and ``make signoff-repair`` from a clean clone of df390ee with an
empty HOME, rebuilt releases 1.0 to 1.2 and the repair from synthesis and gave SIGNOFF PASS with 30 checks, the
record among them, and every own check passed, the view comparison once 1.2's hand-off, which that target did not
build then, was made (``runs/clean12.rst``). The release bars passed with the lock compared (run release11, 30
checks, 4 of 4 faults). A whole ``make signoff`` of commit df390ee, which would rebuild all six levels in about four
and a half hours, has not been run.

The speed grade (release 1.3.1) and the derivative (release 1.4) implement the RTL of release 1.2 and carry all three
faults; neither is rebuilt with the repair.

The repair's own targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Builds or checks
   * - ``make repair-place``, ``make repair-gds``, ``make repair-handoff``
     - its flow in the copy through placement or to GDS, and its hand-off folder
   * - ``make signoff-repair``
     - the above, ``make repair-ci``, the whole sign-off and every own check below with its bad input; ``make
       signoff`` runs it after the derivative
   * - ``make repair-ci``, ``make repair-ci-signoff``, ``make repair-ci-model``
     - the flow through placement with the constraint audit, early sign-off and the proof of the placed netlist;
       the source checks of the sign-off and the model's self-checks, which CI runs
   * - ``make repair-checks``, ``make repair-check-pin-sites``
     - the project's own checks inside the copy, and the pins against 1.2's sites, with ``-fail`` on its bad input
   * - ``make repair-view-changes``, ``make repair-power-compare``, ``make repair-recover-margin``
     - the views and the window's power against 1.2's, and the recovery margin against the sign-off
   * - ``make repair-pin-sites``
     - the die, core and pin sites of 1.2 written into ``repair/flow/pin_sites.tcl`` from its final database

Release 1.6: the ring node's handshake after a read path reset
--------------------------------------------------------------

.. image:: layout_ring_reset.png
   :alt: routed pdnp_ring_reset block with the registers of each unit coloured and the six memories along the south edge

Release 1.6 is the level ``pdnp_ring_reset``: the function of release 1.5 with one fault of its ring node mended,
laid out again from synthesis at 1.0 GHz with the flow of 1.5 in the same die, core and pin sites, so that it
replaces 1.5, and 1.2, in place (``eco/ring_reset/rtl.patch``, ``runs/ring_reset1.rst``).

.. list-table::
   :header-rows: 1

   * - Fault in releases 1.0 to 1.5
     - Mend
   * - A read path reset within the handshake of a ring request whose frame has no byte for the answer, such as a
       read cut after its address bytes, held the node's handshake, because the register file acknowledges no
       request after its reset until it has seen the request line low. The next four requests (two in 1.0 to 1.4,
       which have the node of 1.2) were answered 0x02 and not executed.
     - The node gives a waiting handshake up when it sees the reset end, marks the request 0x03 if no answer came,
       and accepts a request from the third clk_ring edge after that (``doc/interface.rst``, Read path reset seen
       from the ring).

The level is built in its own copy (``ring_reset/ring_reset.mk`` over ``flow/derivative.mk``) from the sources of
release 1.5 with two more patches. ``eco/ring_reset/bench.patch`` ends run ``test=resets`` with a sweep of the reset
over the handshakes of 3-byte reads and of frames of 4 to 8 bytes, and of 8-byte frames and 3-byte reads under resets
that outlast the frame, each followed by a read that must be executed at its first try; on the RTL of 1.5 that run fails
at the first round, and on the mended RTL every run passes. The floorplan, clock tree, recovery and final stage are
those of ``repair/flow``, the pin sites those of ``repair/flow/pin_sites.tcl``, and the locked limits those of release
1.5 (``signoff/pdnp_repair.limits.toml``). The ECO scripts of releases 1.1 and 1.2 are not used by this layout; they run
in ``make signoff``, which rebuilds those releases, and at commits 69e62ef and 9af82fd.

The figures are those of run ring_reset2, the whole sign-off of the layout that the developers' build made from the
sources of commit a68f850 (``runs/ring_reset1.rst``), with the own checks on it.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Run ring_reset2
   * - Setup slack at SS, both modes
     - 0 ps or more
     - +11.1 ps (func), +451.7 ps (shift)
   * - Hold slack at FF
     - 0 ps or more
     - +13.8 ps
   * - Insertion delay at SS, clk_qtr (own check)
     - 420 ps
     - 242.6 ps
   * - Skew within each domain at SS (own check)
     - 80 ps
     - 28.0 ps (clk_qtr)
   * - Crossing pairs, SS and FF (own check)
     - 80 ps
     - 13.5 ps, 17.7 ps
   * - Static drop, sign-off at SS over the window
     - 3%
     - 0.49% (3.1 mV)
   * - Static drop at FF, own check, workload and vectorless
     - 3%
     - 0.21% (VDD), 0.20% (VSS); 2.42% and 2.52% vectorless
   * - Power and leakage at SS over the window, 5,270 to 9,270 ns
     - 40.0 mW, 1.35 mW
     - 39.44 mW, 1.31 mW (1.5: 39.29 mW, 1.32 mW)
   * - SLVT share of cells
     - 35%
     - 4.6%
   * - Outline, starting utilization, die
     - 1.3:1, 24,000 um2
     - 1.301 at 52.55%, 176.040 x 135.810 um, 23,908 um2, the die of 1.2 and 1.5
   * - Signal pins (own check, ``make ring-reset-check-pin-sites``)
     - at the sites of 1.5
     - all 377 on the same layer, shape and location as in 1.5's final DEF
   * - Latency, loop, throughput
     - 28 cycles, 14 cycles, 2 bits a cycle
     - 22, 11, 2.000
   * - Final netlist against the mended RTL
     - equal
     - EQUIVALENT (``make ring-reset-equiv-final``)
   * - Timing views against 1.5's, arc by arc
     - no arc lost, added or related to another clock
     - 2,158 arcs at each corner, none lost, added or re-related (``make ring-reset-view-changes``)
   * - Bench, gate-level runs, coverage, mutants
     - every run passes; 90%; 26 of 30 and 14 of 20 caught
     - 12 of 12 runs, 24 of 24 gate-level runs; 100% of lines and branches; 100% and 100%
   * - Sign-off
     - SIGNOFF PASS
     - PASS, 30 checks, 4 of 4 faults caught

The threshold recovery raised 8,612 SLVT cells to LVT and 10,064 LVT cells to RVT at its margin of 5 ps, against
which the flow's extracted slack read at most 0.6 ps above the sign-off's over the 50 endpoints nearest the limit
(``make ring-reset-recover-margin``). Against release 1.5 on this machine (``make ring-reset-power-compare``,
``build/ring_reset/measure/power_compare.txt``) the block draws 0.14 mW more over the window, in the logic outside the
units and the soft-output unit (0.04 mW each) and in 200 more RVT cells. The ring node itself draws the same, with
one register more, and leakage is 0.011 mW lower.

Release 1.6 is commit a68f850. Its first whole run wrote the level's record (run ring_reset_record), run ring_reset1
signed off the first bench patch, and run ring_reset2 the final one, with every line and branch of the RTL covered. The
release bars passed with the lock compared (run release13, 30 checks, 4 of 4 faults). Run clean13 rebuilt releases
1.0 to 1.2 and 1.5 from a clean clone of 0124945 with an empty HOME and then, in the same clone advanced to a68f850,
built and signed off release 1.6 with ``make signoff-ring-reset`` (``runs/ring_reset1.rst``); its final DEF is the
same file as the developers' build's. A whole ``make signoff`` of the commit, which would rebuild all seven levels,
has not been run.

The speed grade (release 1.3.1) and the derivative (release 1.4) implement the RTL of release 1.2, are not rebuilt
with the mend, and carry this fault as well as the three that 1.5 repairs.

The level's own targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Builds or checks
   * - ``make ring-reset-place``, ``make ring-reset-gds``, ``make ring-reset-handoff``
     - its flow in the copy through placement or to GDS, and its hand-off folder
   * - ``make signoff-ring-reset``
     - the above, ``make ring-reset-ci``, the whole sign-off and every own check below with its bad input; ``make
       signoff`` runs it after the repair
   * - ``make ring-reset-ci``, ``make ring-reset-ci-signoff``, ``make ring-reset-ci-model``
     - the flow through placement with the constraint audit, early sign-off and the proof of the placed netlist;
       the source checks of the sign-off and the model's self-checks, which CI runs
   * - ``make ring-reset-checks``, ``make ring-reset-check-pin-sites``
     - the project's own checks inside the copy, and the pins against 1.5's sites, with ``-fail`` on its bad input
   * - ``make ring-reset-view-changes``, ``make ring-reset-power-compare``, ``make ring-reset-recover-margin``
     - the views and the window's power against 1.5's, and the recovery margin against the sign-off
   * - ``make doc/layout_ring_reset.png``
     - the picture above, drawn by KLayout from the level's final DEF

Continuous integration
----------------------

The test command is ``make ci``, which CI runs through ``.ci/run``. It runs the model's self-checks on the sources and
on the patched copies of releases 1.1, 1.2, the grade and 1.6, the sign-off command's lock, design, bench, coverage and
mutant checks of release 1.6 (``signoff/pdnp_ring_reset.toml`` on the copy that ``make ring-reset-copy`` builds; up to
commit 23dbbbb those of release 1.2, ``make ci-pr``, and up to commit 50b65e0 those of release 1.5, ``make
repair-ci-signoff``, which now run in the whole sign-off of each), the flow through detailed placement, an audit of that
database's constraints, macros and supplies in both modes, the floorplan and scan check with its bad-input cases, early
sign-off on the placed DEF, and the equivalence proof of the placed netlist against the RTL. For the speed grade (``make
sg-ci``) it runs the grade's flow through placement in its copy, the constraint audit in both modes with its bad case,
early sign-off on the grade's placed DEF and the proof of its placed netlist against the grade's RTL. Since release
1.3.1 it also runs the model's self-checks in the grade's copy (``make ci-sg-model``, which regenerates every case and
compares it with the cases that the grade's bench patch brings) and the grade's run ``test=limit`` at 0.908 ns on its
RTL with the patched bench, with the locked in-flight case failing on the guard (``make sg-bench-ci``, a few seconds).
With them CI passed all 13 steps in 17 min 44 s on a clean clone of commit bc0b593 with an empty HOME, beside run clean9
(run ci17), in 17 min 7 s alone on a clean clone of commit 6a13dc3 (run ci18), in 15 min 40 s on a clean clone of commit
aaf4012 beside four DRC draws (run ci19), in 18 min 44 s alone on a clean clone of commit c1350e7 (run ci20), and in 16
min 49 s on a clean clone of commit a450be5 beside run clean10 (run ci21). On a new machine it took 25 min 45 s on a
clean clone of commit d6d8d49 beside run clean11, over its aim because clean11's eight threads shared the 15 cores (run
ci22), and in 17 min 16 s on a clean clone of commit 53b8608 with an empty HOME, beside one DRC draw for its first
minutes (run ci23). With the checks of release 1.5 in place of those of 1.2 and the repair's model self-checks, CI
passed all 14 steps in 17 min 51 s alone on a clean clone of commit d92c8ea with an empty HOME (run ci24). With the
checks and model self-checks of release 1.6 in place of those of 1.5, CI passed all 14 steps in 15 min 3 s alone on a
clean clone of commit c14efcf with an empty HOME (run ci25).

The grade's source checks (lock, design, bench, coverage and mutants of ``signoff/pdnp_speed_grade.toml``, ``make
sg-ci-signoff``) moved from CI to ``make signoff``, whose whole sign-off of the grade contains them. With them CI
passed all 11 steps but took 21 min 22 s and 21 min 33 s on clean clones of 84ffea4 and 2a8573a beside runs clean8
and clean8b (runs ci13 and ci14), and 22 min 6 s alone on a clean clone of 85c56fc (run ci15), over its aim of 20;
the grade's source checks took about 3.4 of those minutes. Without them CI passed all 11 steps in 18 min 14 s alone
on a clean clone of commit 9d8bd03 with an empty HOME (run ci16). The grade's sources are those of release 1.2 with
clk_sym at 0.908 ns, and CI checks the 1.2 sources in ``ci-pr``; of the grade's own bench, CI runs the one run that
its patch changes (``make sg-bench-ci``), and ``make signoff`` all of them with coverage and mutants.

The same source checks of releases 1.0 and 1.1 (``make ci-signoff`` and ``make ci-eco``) have moved from CI to
``make signoff``, whose whole sign-off runs of both releases contain them. The sources of both releases are frozen,
and the 1.2 copy is built from the same RTL, bench and model with both patches of release 1.1, so a change to them
also reaches the 1.2 run. In CI run ci6 the two runs took 7.5 and 6.6 of its 19.4 minutes, and the 1.2 run took 8.4
minutes on 4 threads (``build/signoff/hv_pr_source``), so CI with all three would take about 27 minutes against its
aim of 20 on a clean clone. Without the two, CI took 15 min 8 s on a clean clone of commit 3151cef with an empty
HOME (run ci7), while other runs shared the machine.

What is open
------------

- Memory timing and power rest on typical-only views of the memories, so those figures are estimates.
- The sign-off's DRC deck for this kit judges 51 of the block's 252 windows of 10 um in a run. Twenty-six draws
  (the default and seeds 1 to 25, ``runs/clean2.rst``) passed and together covered 213 windows, as counted then.
  After release 1.3.1 the same seeds and seeds 26 to 30 ran and passed, and ``speed_grade/drc_windows.py`` counted
  229 windows judged (``make drc-seeds drc-windows``, runs drc_seed1 to 30 and drc_windows2,
  ``runs/drc_draws1.rst``); the other 23, 14 of them in the memory rows along the south edge and the rest at the
  west and east edges, have not been judged by the deck.
- The testbench's memory access check does not compare an accumulation's address with its record's pattern, which
  the bench does not know, allows either outcome for a short time around each CTRL write, reset and clear, and never
  sees a record left unwritten by a clear or a reset. The ``scan_en`` rule of the access table is not checked, since
  the bench holds scan_en low, and of a coefficient write only the high half is compared at the memory pins. A change
  that drops the clear mask of the statistics write-back is not caught, because it makes no difference at the pins.
  ``make equiv-clear-mask`` proves this in three steps through the two synthesized netlists, under a register
  relation for the clk_qtr cycle after a clear starts (``tools/README.rst``), and ``make equiv-clear-mask-fail``
  sees the same chain end NOT-EQUIVALENT when the record is also written over the clear. Each step is the checker's
  one-way claim that the candidate can replace the golden, so the mutant RTL is tied to the 1.0 RTL through its
  netlist.
- The mutant run set aside mutants 103 (scan_en stuck at 0) and 109 (a reset value of the LMS) by its own rule,
  without proof.
- The hand-off check compares each arc of the timing views at its four corner table points and two inside, and
  the other table points only through interpolation. The views and the block are timed by the same layout tool.

Release 1.1:

- The faults of ``signoff/pdnp_llr_limit.toml`` plant three of the own checks' bad inputs on the ECO layout. The other
  bad-input cases run on release 1.0 only (``make check-scripts-fail``), and on the ECO only those of the pin and
  timing-view comparisons with 1.0 (``make eco-check-scripts-fail``).
- The DRC deck's draws on the ECO layout (the default and seeds 1 to 18, ``runs/clean4.rst``) all passed and judged
  about 218 of the 252 windows, among them 46 of the 48 that hold new cells. After release 1.3.1 seeds 1 to 30 ran
  again and passed, and with the default draw judged 230 of the 252 windows, 48 of the 49 that hold new cells
  among them (``make eco-drc-seeds eco-drc-windows``, runs eco_drc_seed1 to 30 and eco_drc_windows2,
  ``runs/drc_draws1.rst``). The window in row 2, column 12, with 8 new cells, and the other 21 windows that no draw
  picked, 14 of them in the memory rows along the south edge and the rest at the west and east edges, have not been
  judged by the deck on the ECO layout.
- The list of changed endpoints comes from an equivalence search that stops early in some runs. It is completed by a
  proof of the spliced netlist, so a short list costs a round, but the rounds are limited to six.
- The bench's check of a write in flight allows either value over the 12 clk_ring cycles between the status byte's
  arrival and its departure, and the first access after a read-path reset is tested by a sweep of request times,
  since the register file cannot see a request before the ring node's synchronizer does.

Release 1.2:

- The locked bench logs a memory access only on a clock edge with the chip enable high, so it shows that the gates
  pass the access edges but cannot show that they close: a gate stuck open gives the outputs of 1.1 in every cycle.
  The bench cannot change in this job. The sign-off's activity of the final netlist over the window (run clean7,
  ``build/signoff/pdnp_power_recovery/activity/activity.tcl``) and over the whole workload run (run
  pr_measure_final_whole2, ``make pr-measure-final-whole``, 27.22 mW again) gives each coefficient memory's gate
  enable, gate output and clock pin no transition, against 5.0e8 a second at the gate's clock input: the workload
  never raises these memories' chip enables, and the gates are seen closed throughout it. Open over the window, they
  would add the derived 1.345 mW (``runs/power_recovery1.rst``) and take the window's 39.33 mW over its goal of 40.0.
  That a gate closes again after an access is seen by no run.
- The recovery leaves many more paths near their limit. In the flow's timing at SS, 1,395 endpoints are under 20 ps
  of setup slack, against 30 in 1.1 (``make pr-paths``), so the block has less room for variation beyond the
  derates of the specification.
- Downsizing was not used, because the gates and threshold swaps met both power goals. The gain of a smaller cell
  was not derived cell by cell.
- The breakdown of the 1.2 power by unit and threshold (``make pr-breakdown-final``) is made by hand after the
  sign-off run, not by ``make signoff``.
- The threshold swaps change implant layers across the whole block, and the sign-off's DRC deck judges 51 of the 252
  windows in each run. The default draw and seeds 1 to 18 passed on the 1.2 layout (runs clean7, pr_drc_seed1 to 4
  and pr_drc_seeds5to18, ``runs/clean7.rst``). After release 1.3.1 seeds 1 to 30 ran again and passed, and with the
  default draw judged 230 of the 252 windows, among them those of all four new cells, the gate of ``u_coef_ram0``
  included (``make pr-drc-seeds pr-drc-windows``, runs pr_drc2_seed1 to 30 and pr_drc_windows,
  ``runs/drc_draws1.rst``). The other 22 windows, 14 of them in the memory rows along the south edge and the rest at
  the west and east edges, have not been judged by the deck on the 1.2 layout.
- The three faults of ``signoff/pdnp_power_recovery.toml`` plant own checks' bad inputs on the 1.2 layout. The other
  bad-input cases run on release 1.0 only, and no fault plants a gate on the masked chip enable, which would need
  the layout stages run again in the fault's copy.

Release 1.3:

- Release 1.3 itself (commit 2a8573a) is not signed off: the locked bench's run ``test=limit`` fails at 0.908 ns
  (section Release 1.3). Release 1.3.1 signs the same layout off with the grade's own bench.
- The plan expected every bench run to pass at 0.908 ns. That holds for the eleven runs of the 1.0 bench, not for the
  run that release 1.1 added: the locked limits with clk_sym at 0.908 ns and the locked bench cannot both be met
  (design review T5). Release 1.3.1 answers this with the grade's bench patch; the locked bench itself stays as it
  is.

Release 1.3.1:

- Mutant 93 of the control draw (``u_ring.acknowledge_seen`` stuck at 0 in the ring node's exit from
  WAIT_ACKNOWLEDGE) survives the grade's bench at 0.908 ns; run ``test=ring`` catches it at 1.0 ns (1.2, run clean8).
  The bars pass with 19 of 20 control mutants caught. The test that it needs, a ring run at the grade's period whose
  second request follows the first's acknowledge inside the first's slot, is listed in ``tb/pending``; the bench may
  not change beyond the in-flight case in this release. Release 1.4 gives it that test as a second patch of the
  grade's bench, ``speed_grade/ring.patch`` (``doc/spec.rst``, section on the grade's ring run; run ring_patch1,
  ``runs/dual1.rst``), and the row is gone from ``tb/pending``. In run clean11 the grade's sign-off passes with it
  (bench 17 of 17, control mutants 100%, ``record`` 17 of 17), and ``make sg-ring-mutant-fail`` sees the ring run
  fail on mutant 93 at 0.908 ns.
- The grade's bench changes one line of the bench besides its cases: the folder that it reads the cases from, since
  the sign-off runs the bench from the project's root and the grade's cases exist only in its copy.
- With the locked length, run ``test=limit`` at 0.908 ns fails on its guard at seed 1 of the project's simulator and of
  the sign-off's build, and passed at one of twelve seeds of the project's simulator tried (seed 4); the bad input
  is judged at seed 1.
- The power over the window is 0.35 mW under its goal of 46.0 mW, with three times 1.2's SLVT cells and no
  threshold recovery; a recovery by slack as in 1.2 was not tried. The breakdown against 1.2 by group, unit and
  threshold, with leakage, is in ``runs/speed_grade2.rst`` for the next job on power.
- The grade's 184 output ports are driven by BUFx2_ASAP7_75t_R, where 1.2's are BUFx3_ASAP7_75t_SL: at the
  constraints' 4 fF the output arcs move by tens of picoseconds within the budgets, but at the views' highest load of
  92 fF an output's transition is up to 445 ps longer at SS than 1.2's (``doc/integration.rst``).
- The arc-by-arc comparison with 1.2's views compares the tables at the points of each that lie inside the other's
  axes, by interpolation; the 18,480 points at SS and 19,191 at FF that lie outside the other table, at most 3.8 ps
  or fF beyond its axes, were compared after the release by linear extrapolation (``make sg-view-extrapolated``, run
  sg_view_extrapolated, ``runs/speed_grade2.rst``), where two arcs of ``scan_out[0]`` at SS move by 5 to 6 ps more
  than over the common points and none at FF. That comparison is not part of ``make signoff``.
- The DRC deck's draws on the grade's layout (the default and seeds 1 to 30, ``make sg-drc-seeds``) all passed and
  together judged 231 of the 252 windows (``make sg-drc-windows``, run sg_drc_windows2, ``runs/speed_grade2.rst``);
  seeds 1 to 18 had judged 222, and seeds 19 to 30, run after the release, 9 more. The 21 that no draw picked, 13
  of them in the three rows of the memories along the south edge and the rest along the west and east edges, have
  not been judged by the deck on the grade's layout.
- The grade's faults plant three own checks' bad inputs on its layout (crossings, scan, reset on its synthesized
  netlist). The other bad-input cases of the own checks run on release 1.0 only, and those of the pin-order check,
  the view comparison, the power comparison, the DRC window count and the bench's guard on the grade.
- The vectorless drop of the own check uses the timer's default activity, which reads 548 mW at FF, far above the
  workload's 35 mW; the grid was sized to it.

Release 1.4:

- The ring run of ``speed_grade/ring.patch`` catches mutant 93 at 0.908 and 1.0 ns, the periods that the grade's
  sign-off and 1.2's bench use, but misses it at 0.936 ns, where its requests fall differently in the clk_qtr cycle
  (run ring_patch1, ``runs/dual1.rst``).
- The stacked pair is timed with a parent clk_wr port and one buffer, not with the SoC's clock tree, so the clk_wr
  offset between the copies' pins is a budget in the integration notes, not a measured figure of an SoC tree. Its
  channel is 10.182 um, not 10, since both copies stand on the 0.192 um step of the M4 to M7 tracks.
- The sign-off's DRC deck judges 53 of the derivative's 264 windows in a run. The default draw and seeds 1 to 10
  passed on the layout of run dual2 and together judged 209 windows (run dual_drc_windows1, ``runs/dual1.rst``).
  After the release, seeds 1 to 20 passed on the clean11 layout and with its default draw judged 229 windows
  (``make dual-drc-seeds dual-drc-windows``, run dual_drc_windows2, ``runs/clean11.rst``). The other 35, 25 of them
  in the four rows of the memories along the south edge, 6 along the north edge and 4 inside, with 4 of the 66
  islands' flops, have not been judged by the deck.
- The derivative's faults plant four own checks' bad inputs on its layout (crossings, scan, reset, a loaded spare);
  the bad inputs of the spare-cell, pin-column, view, power-comparison and pair checks run in ``make signoff`` on
  its layout, and the rest of the own checks' bad inputs on release 1.0 only.
- The recovery margin of 5 ps rests on the flow's extracted slack reading at most 1.7 ps above the sign-off's on this
  layout (``make dual-recover-margin``, run dual2); on another layout the difference is measured again, not assumed.

Release 1.5:

- The speed grade and the derivative implement the RTL of release 1.2 and carry the three faults that 1.5 repairs.
- Each term of the end term is rounded down to LLR units before the sum, so a magnitude can be one or two units below
  its max-log value: 283 of the 3,600 bits of the case lowsnr and 224 of lowivar are. 47 bits of those two cases
  had the max-log value under the old term and are one unit below it now, so the corrected term also lowers some
  magnitudes that release 1.2 gave at their max-log value. Exact max-log values would need fraction bits in the
  distances and reliabilities.
- The model's max-log self-check is exact on its three streams, which have no bit of that kind; the case bursts,
  from a searched seed, has four bits above max-log under the old term, and most of the new term's coverage comes
  from the regenerated cases lowsnr and lowivar.
- The case stepwrite shows the LMS fault in the V field of one condition and 41 LLR words. A write from mu_ivar 3 to
  4 (a shift of 7 under the fault) and CTRL written while records stream are not in the bench; the model takes CTRL
  as constant over a stream. The case places its write by the ring's timing, so a change of the ring's request edge
  would make it fail without saying why.
- The ring run's scoreboard keeps out of its strict checks whether a read cut after exactly three bytes makes a
  request, whether a refused request keeps the node busy and whether a cut read was executed; it allows a refusal
  within 8 clk_ring edges of an earlier request, which rests on the bench's clock phases.
- The sign-off's DRC deck judges 51 of the 252 windows in a run. The default draw (run repair1) and seeds 1 to 4
  (runs repair_drc_seed1 to 4, ``signoff run signoff/pdnp_repair.toml --only drc --seed N``) passed on the layout
  and together judged 164 windows (``speed_grade/drc_windows.py`` over the five draws); the other 88 have not been
  judged by the deck on this layout.
- The repair's faults plant four own checks' bad inputs on its layout (crossings, scan, reset, pin sites); the bad
  inputs of the view and power comparisons run in ``make signoff-repair``, the rest on release 1.0 only.
- The recovery margin of 5 ps rests on the flow's extracted slack reading at most 0.7 ps above the sign-off's on this
  layout (``make repair-recover-margin``).

Release 1.6:

- The speed grade and the derivative implement the RTL of release 1.2 and carry the fault that 1.6 mends as well as
  the three that 1.5 repairs. The end term and the case stepwrite are those of 1.5, with the same open items.
- The bench's reads after a cut handshake come 10 to 13 clk_ring edges after the reset ends. That a request from the
  third edge after the node sees the reset end is executed rests on a probe of the node alone, outside the bench, so
  a mend that ended the handshake a few edges later would also pass. The bench's clocks keep a fixed relation, so
  the reset moves against the request in whole clk_sym cycles only.
- In the short-reset rounds the bench takes it from its timing that the node made the cut frame's request; a probe
  outside the bench saw the request made in every round, and the acknowledge in exactly those counted as executed.
- The long-reset rounds reach the node's branch that gives a handshake up as its answer byte leaves, but a bench run
  with that branch deleted passes too: the 0x03 substitution then answers the frame and the handshake ends at the
  reset end, which differs only in the first two clk_ring edges after it, where the specification promises nothing
  (``runs/ring_reset1.rst``).
- The ring run's scoreboard is that of 1.5, with the same exclusions and the same window of 8 clk_ring edges.
- The sign-off's DRC deck judges 51 of the 252 windows in a run. The default draw (run ring_reset2) and seeds 1 to 4
  (runs ring_reset_drc_seed1 to 4, ``signoff run signoff/pdnp_ring_reset.toml --only drc --seed N``) passed on the
  layout and together judged 165 windows (``speed_grade/drc_windows.py`` over the five draws); the other 87 have not
  been judged by the deck on this layout.
- The level's faults plant four own checks' bad inputs on its layout (crossings, scan, reset, pin sites); the bad
  inputs of the view and power comparisons run in ``make signoff-ring-reset``, the rest on release 1.0 only.
- The recovery margin of 5 ps rests on the flow's extracted slack reading at most 0.6 ps above the sign-off's on this
  layout (``make ring-reset-recover-margin``).
- A whole ``make signoff`` of commit a68f850 has not been run. Run clean13 rebuilt releases 1.0 to 1.2 and 1.5 from
  a clean clone of 0124945, whose sources of those levels are those of a68f850, and release 1.6 in the same clone
  advanced to a68f850; the speed grade and the derivative were not rebuilt on this machine.

The design has a single level, so flat timing across a hierarchy does not arise; the derivative's pair is timed with
the copies' views and the channel's wires. For releases 1.0 to 1.2, 1.3.1, 1.4, 1.5 and 1.6 no limit is believed to
misstate the requirements; for release 1.3 see above (answered in 1.3.1 by the grade's bench).
