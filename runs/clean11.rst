Clean-checkout run clean11 and release run release10
====================================================

``make signoff THREADS=8`` ran once, without a stop, in a clean clone of commit 4c584ed with an empty HOME and an
empty build folder of its own, on a new machine with no earlier results (``/usr/bin/time -v``: 3 h 24 min 5 s, 12.2
GiB peak resident). CI run ci22 ran beside it on a second clone for 26 minutes, and the derivative's DRC draws of
seeds 11 to 20 ran two at a time with 3 jobs each for its last 35 minutes and after it. It rebuilt release 1.0 from
RTL to GDS, the ECOs of 1.1 and 1.2, the speed grade from synthesis to GDS in its copy with the grade's bench and its
ring run, and the derivative from synthesis to GDS in its copy, and ran the sign-off of all five configurations. Every
step passed and make ended with status 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/pdnp.toml``, ``make checks``, ``make equiv-final`` (1.0)
     - SIGNOFF PASS, 29 checks, ``record`` 17 of 17: 29.523 mW, setup +16.8 ps, hold +11.5 ps; every own check
       passed; EQUIVALENT
   * - ``signoff run signoff/pdnp_llr_limit.toml`` and the 1.1 checks
     - SIGNOFF PASS, 30 checks, ``record`` 17 of 17, goals 6 of 6: 29.532 mW, +16.8 ps, +11.5 ps; every own check
       passed; EQUIVALENT
   * - ``signoff run signoff/pdnp_power_recovery.toml`` and the 1.2 checks
     - SIGNOFF PASS, 30 checks, ``record`` 17 of 17, goals 8 of 8: 39.331 mW, leakage 1.284 mW, +10.2 ps,
       +11.4 ps; every own check passed; EQUIVALENT
   * - ``make sg-gds sg-handoff sg-final_picture sg-path_classes`` and ``signoff run signoff/pdnp_speed_grade.toml``
     - the grade's stages from synthesis in its copy, the layout of clean9 (die 24,925 um2, wire length 492,079 um,
       cell area 10,736.2 um2); SIGNOFF PASS, 29 checks, ``record`` 17 of 17, goals 4 of 4, faults 3 of 3, bench
       17 of 17 items with the ring run of ``speed_grade/ring.patch``, mutants and control mutants 100%: 45.654 mW,
       setup +23.7 ps, hold +13.0 ps
   * - the grade's own checks (``make sg-checks``, pin order, view changes, bench periods and guard, equivalence,
       breakdown, power compare, each with its bad input)
     - every check passed, with the figures of clean9; ``make sg-ring-mutant-fail``: the ring run fails on mutant 93
       at 0.908 ns as expected ('read 9 clk_ring edges after a write, pair 7'); EQUIVALENT
   * - ``make dual-gds dual-handoff dual-final_picture dual-path_classes`` (1.4)
     - the derivative's stages from synthesis in its copy, 9 minutes from synthesis to GDS: 74,942 synthesized and
       81,775 placed cells, die 219.726 x 110.970 um (24,383 um2), start utilization 51.98%, aspect 2.000, wire
       length 474,399 um, cell area 10,492.0 um2, the layout of run dual2
   * - ``make dual-ci``
     - both constraint audits and the audit's bad case passed; early sign-off PARTIAL with placement,
       constrained, exceptions and sdc passed; placed netlist EQUIVALENT
   * - ``signoff run signoff/pdnp_dual.toml``
     - SIGNOFF PASS, 29 checks, ``record`` 17 of 17 (the rows of run dual2), goals 5 of 5, faults 4 of 4, bench
       17 of 17, mutants and control mutants 100%, coverage 100% of lines and branches: setup +10.3 ps (func, SS),
       +441.2 ps (shift, SS), hold +13.3 ps (FF), 39.187 mW and leakage 1.254 mW over the window at SS, static
       drop 0.32%, drc default draw 0 violations
   * - ``make dual-checks``
     - every own check passed: crossings 12.1 ps (SS) and 14.8 ps (FF) over 8,456 pairs; insertion at SS clk_sym
       231.3, clk_half 228.7, clk_qtr 243.8, clk_wr 142.3, clk_ring 131.7 ps, skew at most 21.8 ps (clk_qtr); SLVT
       3.8% (3,092 of 81,775 cells); start utilization 0.5198, aspect 2.000; drop at FF 0.18% and 0.20% from the
       workload (33.40 mW), 1.91% vectorless; loop 11 cycles; reset runs clean; 6,367 scan flops on 16 chains,
       66 spare flops outside them, none unchained, no bit wrong; hand-off views within 0.85 ps (SS) and 0.45 ps
       (FF) of the block; two copies routed in a parent with 0 violations
   * - ``make dual-check-spares``, ``-fail``
     - 66 islands, 924 cells, 96.2 um2 (0.92% of the cell area), farthest register 18.77 um, 0 spares changed; the
       four bad inputs fail (a moved spare, a loaded output, an untied input, an island without its XOR)
   * - ``make dual-check-pin-column``, ``-fail``
     - wr_out under wr_in within 0.000 um for all 144 bits; the moved wr_out[7] fails at 0.128 um
   * - ``make dual-view-changes``, ``-fail``
     - 2,158 arcs in both views at SS and FF, none lost, added or related to another clock; the bad view fails on
       its re-related ring arc
   * - ``make dual-equiv-final``
     - EQUIVALENT: the derivative's final netlist against the twice-patched RTL
   * - ``make dual-breakdown``, ``make dual-power-compare``, ``-fail``
     - 39.187 mW found again by group, unit, threshold and kind within 0.01 mW; the comparison with 1.2 passed; the
       breakdown with a lost row fails
   * - ``make dual-pair``, ``-fail``
     - 608 nets, 0 router violations, channel 10.182 um, bus column offset 0.000 um; setup +1,529.9 ps at SS and
       +1,715.7 ps at FF, hold +236.6 ps at SS and +131.3 ps at FF over 144 paths each; wr_in moved off its column
       fails (0.128 um), and the lower copy's late clock fails hold at FF by 94.92 ps

The figures of releases 1.0 to 1.3.1 equal those of their records and of run clean9, and the derivative's equal
those of run dual2, whose record the sign-off compared. The lock is not compared in the clone, which has no lock
beside it; frozen, antenna, rebuilt and levels are not applicable.

Run release10
-------------

``signoff run signoff/pdnp_dual.toml --release -j 8 --out build/signoff/release10`` on the clean11 build, with the
clone's tree clean at commit 4c584ed (25 min 3 s, 10.3 GiB peak resident, beside the DRC draws): SIGNOFF PASS with
29 checks passed, every fault of the configuration planted and caught (4 of 4), ``record`` 17 of 17, goals 5 of 5;
lock is not applicable in the clone, which has no lock beside it. In the developers' checkout ``signoff lock`` passed
with none of the 36 locked files missing or changed and no pending row off the locked list (run lock_dual), and the
same release bars with the lock compared passed on the same build from a second clone of commit 4c584ed beside the
lock (run release10_lock, ``--release -j 6``, 27 min 17 s): SIGNOFF PASS with 30 checks, lock 3 of 3, faults 4 of 4.

Release 1.4 is commit 4c584ed.

CI run ci22
-----------

``.ci/run`` on a clean clone of commit d6d8d49 (which adds ``make dual-measure-whole`` to 4c584ed and changes
nothing that CI or ``make signoff`` runs) with an empty HOME, beside run clean11 on the same machine: 13 steps
passed in 25 min 45 s, over the aim of 20 minutes because clean11's 8 threads shared the 15 cores with it. After
the release, ``.ci/run`` on a clean clone of commit 53b8608 with an empty HOME, beside one DRC draw of 3 jobs for its
first minutes, passed all 13 steps in 17 min 16 s (run ci23, 3.0 GiB peak resident).

DRC draws on the derivative
---------------------------

Seeds 11 to 20 of the DRC deck ran on the clean11 layout with ``make dual-drc-seeds DUAL_DRC_SEEDS="11 ... 20"``,
two at a time with 3 jobs each, during clean11's last 35 minutes and after it (runs dual_drc_seed11 to 20): every
draw passed with 0 violations (676 to 1,002 s each). Seeds 1 to 10, which had run on the same layout of run dual2 on
the earlier machine, ran again on it after run release10, three at a time with 3 jobs each beside CI run ci23 and
run release10_lock (runs dual_drc2_seed1 to 10, 691 to 767 s each), and passed with 0 violations.

``make dual-drc-windows DUAL_DRC_SEEDS="1 ... 20"`` over the default draw of clean11 and seeds 1 to 20 (run
dual_drc_windows2): 229 of the die's 264 windows of 9.99 by 9.25 um judged, 35 not: 25 in the four rows of the
memories along the south edge, 6 along the north edge and 4 inside. Of the 66 islands' flops, 4 have their origin
in an unjudged window.

The derivative's power over the whole workload run
--------------------------------------------------

``make dual-measure-whole THREADS=4`` on the clean11 build after run release10 (run dual_measure_whole, 8 min 18 s,
made with ``-o dual-gds`` so that the copy, which the new target's file changes, was not made again over the
layout): the sign-off's power check alone with the limits of release 1.1, which set no window, read 27.13 mW at SS
over the whole workload run, leakage 1.37 mW, against 27.22 mW and 1.41 mW of release 1.2 (run
pr_measure_final_whole2) and 39.19 mW over the window. By group: memories 11.75 mW, registers 6.71, logic 6.23 and
the clock tree 2.43 mW; by threshold: SLVT 1.81, LVT 6.95, RVT 6.61 mW; the breakdown found every figure of the
report again within 0.01 mW (``build/dual/measure/whole_breakdown.txt``).
