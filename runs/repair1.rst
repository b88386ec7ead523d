Release 1.5: repair of the ring answer slots, the LMS step shifts and the end term
===================================================================================

Release 1.5 corrects three faults of the RTL that releases 1.2, 1.3.1 and 1.4 deliver and lays the repaired function
out again from synthesis as ``pdnp_repair``. Every run below was made on this machine in the developers' build from
commits e639e32 to the release commit, with 8 threads for the flow, unless it says otherwise. The repair's copy is
``build/repair``, and its flow's database is ``build/repair/build/flow``.

Faults and fixes
----------------

Answer slots. The ring node had two answer slots and handed them out in turn at every frame start, and each start
cleared the slot that the new frame took. Full frames never put more than two frames in the forwarding line, but
short frames, which an upstream node's ring reset makes, let a third frame start while an earlier frame's answer or
tagged bytes still used its slot. A write of LMS_STEP followed by a 3-byte frame and another node's full frame left
the node with status 0x03 although the write was made, and a read after a cut read of the same node came back 0x03
with zero data. The node now has four slots and hands one out in turn at each request event, accepted or refused.
Events are at least 4 clk_ring cycles apart and a read's status byte, the last byte that uses a slot, is filled 15
cycles after its event, so a slot comes round again only after 16 cycles, when its frame is done with it.

LMS step shifts. Stage 2 shifted dV by the low bits of mu_ivar and stage 3, one clk_half edge later, by the high bits,
so a write of LMS_STEP between the two edges gave a record a shift that was neither the old nor the new one (0 for
mu_ivar 4 to 3, 7 for 3 to 4). The high bits are now registered with the stage-2 increments, so every record takes
all three shifts as LMS_STEP stands just before its edge H + 4.

End term. The end term of a released bit took only the survivors of the other end states that disagree with the hard
decision. A disagreeing path that lost an add-compare-select step into an end state whose survivor agrees is held in
that state's reliability and was dropped, so bits at release depths 1 to 3 could leave with 31 where the max-log
value is 20 to 28. Each state's term is now its distance to the best state where its survivor disagrees and that
distance plus its reliability of the bit where it agrees, and the best state's reliability joins the same minimum.
The model has the same term, and its new self-check compares every released magnitude of three short-burst streams
with a forward pass of the trellis with the bit forced. Because each difference is rounded down to LLR units before
the terms are added, the magnitude is never above the max-log value and can be below it: in the regenerated cases,
283 of 3,600 bits of lowsnr and 224 of lowivar are one unit below it, rarely two. Of the bits whose LLR changed, 47
(33 in lowsnr, 14 in lowivar) had the max-log value before and are now one unit below it.

The tests
---------

The bench patch (``eco/repair/bench.patch``) adds the two frame sequences and seeded bursts of 1- to 8-byte frames
with single low cycles and a status scoreboard to run ``test=ring``, the case ``bursts`` (700 pairs in bursts of one
to three after 12 to 16 idle cycles, four bits above max-log under the old term) to run ``test=gaps`` and the case
``stepwrite`` (LMS_STEP from 0x444 to 0x344 at a record's edge H + 4, every COEF field read back) to run
``test=samecond``, and regenerates every case through the corrected generator. On the RTL of release 1.2 the patched
bench fails (the simulator, seed 1, first lines):

.. code-block:: text

   gaps:     BENCH FAIL llr at clk_sym edge 127444 (model cycle 3051): ... data 861, expected ... data 921
   lowsnr:   BENCH FAIL llr at clk_sym edge 8747 (model cycle 143): ... data 7df, expected ... data 7d3
   lowivar:  BENCH FAIL llr at clk_sym edge 8678 (model cycle 74): ... data 58b, expected ... data 44b
   samecond: BENCH FAIL llr at clk_sym edge 9035 (model cycle 431): ... data 761, expected ... data 76b
   ring:     BENCH FAIL write of LMS_STEP before a 3-byte frame: status 03, but the write was made
   ring:     BENCH FAIL read of LMS_STEP after a cut read: status 03 data 00000000, expected 01 data 00000668
   limit:    BENCH FAIL llr at clk_sym edge 70822 (model cycle 171): ... data 271, expected ... data 273

With up to 1,000 errors a run, samecond also shows the stepwrite case's V field of condition 1 (0x1930 against 0x1980)
and 41 LLR words. The other six runs pass. On the repaired RTL all twelve pass in the simulator and in the sign-off's
build (run ci_repair below), and the model's 19 self-checks pass, the old model failing the max-log check on three
bits of each stream.

Layout
------

The level keeps release 1.2's die, core and pin sites (``repair/flow/pin_sites.tcl``, written from 1.2's final
database by ``make repair-pin-sites``), so that the repaired block replaces 1.2 in place, and runs the block's flow
with the derivative's clock tree for the gated memories and its threshold recovery (``repair/flow``). Run
repair_base laid out the unrepaired 1.2 RTL that way first, to see the flow at this outline before the repair.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - repair_base
     - the 1.2 RTL through the repair's flow (``REPAIR_PATCHES`` set to 1.2's on the command line), ``signoff run
       --only slack,electrical,power``
     - floorplan at 52.53% with every pin at its 1.2 site; route ECO +20.2 ps setup at SS, +14.4 ps hold at FF;
       recovery 6,175 SLVT to LVT and 8,677 LVT to RVT; sign-off +11.2 ps, +14.1 ps, 38.97 mW, leakage 1.27 mW
   * - repair_r1
     - the repaired RTL (74,839 cells and 11,682 um2 from synthesis), the same flow and checks
     - 52.50%; route ECO +23.0 ps and +14.2 ps; recovery 7,299 and 10,159 swaps to the margin of 5 ps; sign-off
       +10.8 ps, +14.0 ps, 39.29 mW, leakage 1.32 mW
   * - repair_margin1
     - ``eco/power_recovery/margin.tcl`` on the repair_r1 layout against the sign-off's timing of repair_r1
     - over the 50 endpoints nearest the limit the flow reads at most 0.7 ps above the sign-off
   * - ci_repair
     - ``make repair-ci-signoff``: lock, design, bench, coverage and mutants of ``signoff/pdnp_repair.toml``
     - PASS for all five (bench 17 of 17, 327 s for the mutants)

Against the 1.2 RTL on the same flow the repair adds 0.33 mW and 0.055 mW of leakage over the window. Against the
layout of release 1.2 itself (``make repair-power-compare``, ``build/repair/measure/power_compare.txt``) it draws
0.04 mW less in all: the soft-output unit draws 0.08 mW more and the ring node 0.01 mW more, the logic outside the
units 0.11 mW less. Leakage is 1.325 mW against 1.284 mW, with 1,534 more LVT cells and the ring's 78 more
registers.

.. code-block:: text

   unit           cells   cells       1.2    scaled    repair    change  leak 1.2      leak
   u_ring           298     384     0.039     0.040     0.048    +0.008     0.001     0.001
   u_sova          1265    1255     1.851     1.852     1.933    +0.081     0.022     0.038
   all            80010   80795    39.331    39.331    39.294    -0.037     1.284     1.325

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - repair_early
     - ``signoff run signoff/pdnp_repair.toml --early`` on the placed DEF, in ``make repair-ci``
     - first FAIL on sdc: the configuration had taken the derivative's 1.1 ns output delay on wr_out in shift mode,
       which the block's constraints do not write; with 1.2's 1.0 ns (commit efa22db) PARTIAL with 5 passed
   * - repair1_norecord
     - the whole sign-off at commit efa22db (``make signoff-repair``)
     - 29 checks passed and record failed, since ``runs/signoff.csv`` had no row for the level
   * - repair1
     - the same with ``--record`` (``build/signoff/pdnp_repair``, 28 min)
     - SIGNOFF PASS, 29 checks, the record written; setup +10.8 ps (func SS), +451.0 ps (shift SS), hold +14.0 ps
       at FF, 39.29 mW and 1.32 mW of leakage over the window, drop 0.49%, die 23,908 um2, 74,833 cells from
       synthesis and 80,789 placed, 0 router and 0 DRC violations, faults 4 of 4, mutants 100% and 100%
   * - repair_checks1
     - ``make repair-checks`` and the level's own checks of ``make signoff-repair`` on the same layout
     - every check and bad input passes: insertion 242.4 ps (clk_qtr SS), skew 32.1 ps, crossing pairs 7.2 ps (SS)
       and 9.0 ps (FF), drop 0.21% and 0.22% at FF and 2.46% and 2.88% vectorless, loop 11 cycles, 6,445 scan
       flops all chained, 2,158 view arcs within 0.88 ps of the block, 377 pins at their 1.2 sites, views against
       1.2 with no arc lost, added or re-related, final netlist EQUIVALENT, recovery margin 0.7 ps

The first whole run stopped on its record and was repeated with ``--record``, as the derivative's first sign-off was,
since a new level has no row in ``runs/signoff.csv`` until one run writes it. The hand-off manifest of the copy needs
the project's git repository, which the developers' build, a link outside the clone, does not reach; those runs set
GIT_DIR and GIT_WORK_TREE to the clone. A clean clone with its own build folder needs neither.
