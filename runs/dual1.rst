Dual-actuator derivative 1.4: floorplan, spare cells, recovery and sign-off
==========================================================================

Release 1.4 lays the function of release 1.2 out again as ``pdnp_dual``, in a 2:1 outline with spare cells. Every
run below was made on this machine in the developers' build (the build folder of run clean8), from commits e8ddea9
to 6b2cd48, with 8 threads for the flow, unless it says otherwise. The derivative's copy is ``build/dual``, and its
flow's database is ``build/dual/build/flow``.

Floorplan and trial tree
------------------------

Synthesis of the twice-patched RTL with the derivative's constraints gave 74,948 cells and 11,697 um2 with the
memories, met at 1.0 ns by its own estimate with 1 ps to spare. The floorplan counted each flop as its scan flop
(9,867.4 um2), the spares and the memories (2,340.8 um2), and came to a core of 217.46 x 108.81 um at 52%, with the
60 islands of the first grid (87.5 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - dual_place1
     - ``make dual-place dual-picture`` at e8ddea9 with the first floorplan
     - 79,768 cells, 53.9% utilization after legalization, SLVT 11.2%, setup +26.0 ps at SS in the flow's timing,
       no overflow at the end of global placement (0.097)
   * - dual_cts1
     - the clock tree on that placement, as the trial tree of review row D3
     - insertion at the worse corner 250.0 ps (clk_sym), 249.5 ps (clk_half), 273.3 ps (clk_qtr), skews 13.1,
       5.9 and 27.8 ps, crossing pairs 9.9, 27.6 and 26.9 ps; setup +27.1 ps at SS, hold +10.0 ps at FF after
       repair
   * - dual_early1
     - ``signoff run signoff/pdnp_dual.toml --early`` on the placed DEF (186 s)
     - PARTIAL with 5 passed: lock, placement, constrained (19 of 19), exceptions and sdc
   * - dual_equiv_place1
     - the proof of the placed netlist against the twice-patched RTL (``make -C build/dual equiv``)
     - EQUIVALENT, with the 60 spare islands in the netlist

The estimate of the plan (about 260 ps for clk_sym and 280 ps for clk_qtr, from the farthest sinks at the block's
rate) held on the trial tree, so the block's tree was kept and no trunk toward the east third was built. The picture
of the placement showed the units where the plan puts them: the branch-metric array west and centre, the ACS column
east of it, the soft-output unit at the east edge, and the bank and LMS in the middle third above stage two.

First layout and the spare grid
-------------------------------

Run dual1 routed that placement (route_global 48 s, route_detail 18 s, route_eco 24 s, recover 143 s, final 11 s).
The route ECO left setup at +11.5 ps and hold at +14.2 ps in the flow's timing. The recovery stage then raised 6,160
SLVT cells to LVT and 8,508 LVT cells to RVT, down to its margin of 5 ps, and skipped the 60 spare cells that are in
its thresholds (the island's LVT gates). The sign-off of that layout passed every check but the record, which had
no row yet: setup +10.96 ps at SS, hold +13.71 ps at FF, 39.14 mW over the window, die 24,371 um2, DRC clean on its
53 windows, and no [[allow]] was needed for the spare cells.

The spare-cell check failed on it. 25 registers lay more than 20 um from an island, the farthest 23.46 um, all in the
channel between the two coefficient memories. The insertion searched one row up or down but only one site sideways,
so the islands whose grid points fell on a memory went over it: three islands of the first column were stacked at
the memories' top. The search now takes the nearest free place by Manhattan distance, in steps of ten sites and two
rows, at least 4 um from any other island (run dual_try1, a copy of the flow in ``build/dual_try``): the farthest
register came to 20.33 um, and 3 registers stayed over 20 um. An ideal grid of 10 columns reaches at most 19.9 um,
so the islands displaced by the memories leave no margin. With 11 columns the ideal grid reaches 19.0 um, for 66
islands and 96.2 um2 (0.92% of the cell area).

.. list-table::
   :header-rows: 1

   * - Run
     - Grid and search
     - Islands, area
     - Farthest register
   * - dual1
     - 10 x 6, one site or row a step
     - 60, 87.5 um2
     - 23.46 um (u_regs/data_q[17], 25 over 20 um)
   * - dual_try1
     - 10 x 6, nearest free place, 4 um apart
     - 60, 87.5 um2
     - 20.33 um (u_bank/field_q[155], 3 over 20 um)
   * - dual2
     - 11 x 6, nearest free place, 4 um apart
     - 66, 96.2 um2
     - 18.77 um (u_bank/active[49])

The floorplan's digest did not cover the spare script at first, so dual_try1 ran a stale floorplan once; the
floorplan stage now hashes ``flow/spares.tcl`` as well (``FLOORPLAN_INPUTS`` in ``dual/flow/level.mk``).

The layout: run dual2
---------------------

Run dual2 built the flow again from the floorplan with the 11 by 6 grid (in ``build/dual_try``, moved into
``build/dual`` afterwards, every stage's digest equal). The flow's final summary read setup +5.0 ps at SS (the
recovery's margin), hold +14.3 ps at FF and SLVT 3.8%, with 6,754 cells raised from SLVT to LVT and 9,154 from LVT to
RVT. ``signoff run signoff/pdnp_dual.toml --record`` on it passed 28 checks and wrote the 15 figures of the record.

::

    figures: bench_llr_bits_per_cycle=2 bench_sample_to_llr_cycles=22 synth_cells=74942 die_area_um2=24383
    core_area_um2=23673 cell_area_um2=10492 wire_length_um=4.744e+05 power_mw=39.187 period_ns=1
    setup_slack_ns=0.010271 hold_slack_ns=0.013343 ...
    FAIL  faults       3 of 4 items passed, 27 s
            fail dual_scan_tied_scan_input: the command exited with 0 and did not print 'FAIL chain'

The scan fault of the other levels ties the scan input of the first flop in the layout netlist, which in the
derivative is a spare flop whose scan input is tied low already, so the shift simulation passed. The derivative's
fault now plants ``tied_design_scan_input.sed``, which ties the first flop that is not a spare; applied by hand, the
shift check failed with 'FAIL chain 6: bit 0 came out as 0, expected 1'. ``make dual-ci`` also failed at first: the
constraint audit read the spare flops' unclocked clock pins as a miss of ``check_setup``. The audit now leaves out a
section of that report that lists only spare pins (``CHECK_SPARES``), and passed in both modes on run dual2.

The own checks on run dual2 all passed, and each bad input failed with its expected miss:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make dual-checks``
     - crossing pairs 12.1 ps (SS) and 14.8 ps (FF); insertion 231.3 ps (clk_sym) and 243.8 ps (clk_qtr) at SS,
       worst skew 21.8 ps; floorplan at 2.000 and 51.98%; drop at FF 0.18% and 0.20% with the workload, 1.91%
       vectorless; loop 11 cycles; reset and scan (6,367 flops on 16 chains, the 66 spare flops on none)
   * - ``make dual-check-spares``
     - 66 islands, 924 cells of 14 kinds, 96.2 um2, farthest register 18.77 um, every spare as inserted
   * - ``make dual-check-pin-column``
     - 144 bits, wr_out under wr_in within 0.000 um
   * - ``make dual-pair``
     - 608 nets routed with no violation, channel 10.182 um; setup +1,529.9 ps at SS and +1,715.7 ps at FF, hold
       +236.6 ps at SS and +131.3 ps at FF; clk_wr at the lower copy 43.6 ps (SS) and 44.5 ps (FF) before the upper
   * - ``make dual-view-changes``
     - 2,158 arcs at SS and at FF in both views, none lost, added or related to another clock
   * - ``make dual-equiv-final``
     - EQUIVALENT
   * - ``make dual-power-compare``
     - 39.187 mW against 1.2's 39.331 mW; leakage 1.254 mW against 1.284 mW; SLVT 3,092 cells against 3,493
   * - ``make dual-recover-margin``
     - on 50 endpoints the flow reads at most 1.7 ps above the sign-off, inside the recovery's 5 ps

The pair's parent clock reaches the lower copy first, since its port enters the west edge level with the channel.
With the lower copy 44.5 ps ahead, hold at FF has 131.3 ps, so the lower copy's pin could lag the upper's by about
87 ps before the bus failed hold with these views; the integration notes state the bound that the block's own views
give (57 ps). The plan's statement of that bound, the upper block's clock-to-wr_out time at FF, leaves out the wr_in
hold requirement, since the block's port budgets count from the mean clock arrival at its registers.

DRC draws
---------

After the layout was fixed, the DRC deck ran on it with seeds 1 to 10 (runs dual_drc_seed1 to dual_drc_seed10,
``make dual-drc-seeds``, two at a time with 3 jobs each beside run clean10, 700 to 768 s each). Every draw passed with
0 violations. With the default draw of run dual2 they judged 209 of the die's 264 windows of about 10 by 9 um (a grid
of 22 by 12, ``make dual-drc-windows``, run dual_drc_windows1); 55 were picked by no draw, and 10 of the 66 islands'
flops lie in such windows.

What was not run
----------------

- ``make signoff`` from a clean clone with the derivative, and ``--release`` on ``pdnp_dual``.
- The DRC deck on the 55 windows that neither the default draw nor seeds 1 to 10 picked.
- The derivative's power over the whole workload run.
- The pair with an SoC clock tree: its parent drives clk_wr from one port buffer.

Of these, the clean-checkout run and the release bars ran afterwards (runs clean11 and release10), as did the
whole-workload power (run dual_measure_whole) and seeds 11 to 20, which leave 35 windows unjudged (run
dual_drc_windows2); all are in ``runs/clean11.rst``.

The grade's ring run
--------------------

Run ring_patch1 (a worktree of commit e8ddea9 with ``speed_grade/ring.patch``, 4 jobs of the project's simulator):
run ``test=ring`` passed at 0.908 ns on the grade's RTL with seeds 1 to 4 and at 1.000 ns on the RTL of 1.2, all
twelve runs passed at both periods with the locked bench's workload line, the other eleven runs' logs equal to those
without the patch, and ``make sg-ring-mutant-fail`` failed as expected on mutant 93 with 'read 9 clk_ring edges after
a write, pair 7: status 01 then 02'. Across the 51 even-picosecond periods from 0.900 to 1.000 ns the ring run
passes on the grade's RTL everywhere and fails on the mutant at 49 of them; at 0.936 ns no pair falls in the window.
