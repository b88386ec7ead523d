Clean-checkout run clean9 and release run release9
==================================================

``make signoff THREADS=8`` ran once, without a stop, in a clean clone of commit bc0b593 with an empty HOME and an
empty build folder of its own (``/usr/bin/time -v``: 2 h 8 min 29 s, 12.8 GB peak). CI run ci17 ran beside it on a
second clone for its first 18 minutes, and the grade's DRC draws of seeds 1 to 18 ran two at a time in the
developers' build throughout (``runs/speed_grade2.rst``). It rebuilt release 1.0 from RTL to GDS, the ECOs of 1.1 and
1.2, and the speed grade from synthesis to GDS in its copy with the grade's bench of release 1.3.1, and ran the
sign-off of all four configurations. Every step passed and make ended with status 0.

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
     - SIGNOFF PASS, 30 checks, ``record`` 17 of 17, goals 8 of 8: 39.331 mW, +10.2 ps, +11.4 ps; every own check
       passed; EQUIVALENT; views within 2.0 ps of 1.1 at all 2,158 arcs a corner
   * - ``make sg-gds sg-handoff sg-final_picture sg-path_classes`` (1.3.1)
     - the grade's stages from synthesis in its copy, the same layout as clean8 (die 24,925 um2, wire length
       492,079 um, cell area 10,736.2 um2)
   * - ``signoff run signoff/pdnp_speed_grade.toml`` (1.3.1)
     - SIGNOFF PASS, 29 checks, ``record`` 17 of 17 (the rows of run sg131_record), goals 4 of 4, faults 3 of 3:
       45.654 mW over the window at SS, setup +23.7 ps (func, SS), hold +13.0 ps (FF), static drop 0.32% (VDD) and
       0.28% (VSS) at SS; bench 12 of 12 runs at 0.908 ns with the grade's bench, gatesim 24 of 24, coverage 100% of
       691 lines and 262 branches, mutants 30 of 30 and 19 of 20 (survivor 93, ``tb/pending``); drc default draw 0
       violations
   * - ``make sg-checks``
     - every own check passed: crossings 14.9 ps (SS) and 14.4 ps (FF) over 8,456 pairs; insertion at SS clk_sym
       223.6, clk_half 223.4, clk_qtr 248.9, clk_wr 134.3, clk_ring 149.1 ps, skew at most 26.6 ps (clk_qtr); SLVT
       13.6%; start utilization 0.5195, aspect 1.299; IR at FF 0.21% and 0.23% from the workload (35.10 mW), 2.38%
       and 2.27% vectorless; loop 11 cycles; reset runs clean; 6,367 scan flops, none unchained, no bit wrong;
       hand-off views within 0.84 ps (SS) of the block; two copies routed in a parent
   * - ``make sg-check-pin-order``, ``-fail``
     - 377 signal pins on 1.2's edges in its order; the same check fails on two exchanged pins
   * - ``make sg-view-changes``, ``-fail``
     - 2,158 arcs in both views at SS and FF, none lost, added or related to another clock (126,711 and 131,229
       points compared by interpolation); the bad view fails on its re-related arc
   * - ``make sg-bench-periods``, ``make sg-bench-guard-fail``
     - run ``test=limit`` passes at the 51 periods from 0.900 to 1.000 ns with four seeds (204 runs); all twelve runs
       pass at 0.908 and at 1.000 ns, the workload's line equal to the locked bench's; the locked case fails on the
       guard at 0.908 ns ('stream too short for LLR_LIMIT write 9')
   * - ``make sg-equiv-final``
     - EQUIVALENT: the grade's final netlist against its RTL
   * - ``make sg-breakdown``, ``make sg-power-compare``, ``-fail``
     - 45.654 mW found again by group, unit, threshold and kind within 0.01 mW; the comparison with 1.2 as in
       ``runs/speed_grade2.rst``; the breakdown with a lost row fails

The figures of releases 1.0 to 1.2 equal those of their records and of runs clean7 and clean8, and the grade's
equal those of runs clean8 and sg131_record. The lock is compared by the release runs in the developers' checkout;
lock, antenna, rebuilt and levels are not applicable here.

Run release9
------------

``signoff run signoff/pdnp_speed_grade.toml --release -j 8 --out build/signoff/release9`` on the clean9 build,
with the clone's tree clean at commit bc0b593 (22 min 12 s, 8.9 GB peak): SIGNOFF PASS with 29 checks passed, every
fault of the configuration planted and caught (3 of 3), ``record`` 17 of 17, goals 4 of 4, bench, gatesim, coverage
and mutants as in clean9; lock is not applicable in the clone, which has no lock beside it. The same release bars
with the lock compared (3 of 3) passed in the developers' checkout on its own build of the same layout (run
sg_release_try, 30 checks, ``runs/speed_grade2.rst``).

Release 1.3.1 is commit bc0b593.
