Clean-checkout run clean8
=========================

``make signoff THREADS=8`` ran once, without a stop, in a clean clone of commit 84ffea4 with an empty HOME and an
empty build folder of its own (``/usr/bin/time -v``: 1 h 57 min, 11.5 GB peak). CI run ci13 ran beside it on a
second clone for its first 21 minutes. It rebuilt release 1.0 from RTL to GDS, the ECOs of 1.1 and 1.2, and the
speed grade of release 1.3 from synthesis to GDS in its copy, and ran the sign-off of all four configurations.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/pdnp.toml``, ``make checks``, ``make equiv-final`` (1.0)
     - SIGNOFF PASS, 29 checks, ``record`` 17 of 17: 29.523 mW, setup +16.8 ps, hold +11.5 ps; every own check
       passed; EQUIVALENT
   * - ``signoff run signoff/pdnp_llr_limit.toml`` and the 1.1 checks
     - SIGNOFF PASS, 30 checks, ``record`` 17 of 17, goals 6 of 6: 29.532 mW, +16.8 ps, +11.5 ps; the frozen check
       and every own check passed; EQUIVALENT
   * - ``signoff run signoff/pdnp_power_recovery.toml`` and the 1.2 checks
     - SIGNOFF PASS, 30 checks, ``record`` 17 of 17, goals 8 of 8: 39.331 mW, +10.2 ps, +11.4 ps; every own check
       passed (crossings 17.7 and 9.0 ps, SLVT 4.4%, IR 0.25% and 2.82% at FF); EQUIVALENT; views within 2.0 ps
       of 1.1 at all 2,158 arcs a corner
   * - ``make sg-gds sg-handoff sg-final_picture sg-path_classes`` (1.3)
     - the grade's stages from synthesis, 81,310 placed cells, die 24,925 um2; worst classes at SS on the final
       layout: ACS 31.0 ps, branch metric to ACS 20.6 ps, hypothesis unit 16.1 ps, soft output 24.5 ps, LLR cone
       44.9 ps, clk_half into clk_sym 51.9 ps; 27 endpoints under 20 ps
   * - ``signoff run signoff/pdnp_speed_grade.toml`` (1.3)
     - SIGNOFF FAIL: 24 checks passed, bench, coverage, mutants and gatesim open on the pending run ``test=limit``,
       and ``record`` failed on wire_length_um (492,079 um against 480,033 recorded)

The figures of releases 1.0 to 1.2 equal those of their records and of run clean7. The lock is compared by the
release runs in the developers' checkout; lock, antenna, rebuilt and levels are not applicable here.

The grade's figures in this run: 45.654 mW at SS over the window (goal 46.0), leakage 1.739 mW, setup +23.7 ps at
SS (func), hold +13.0 ps at FF, static drop 0.32% at SS, insertion 219 ps and skew 14.2 ps as the sign-off measures
them, 0 DRC violations in its windows, latency 22 cycles, 2.000 bits a cycle, and the three faults caught. They equal
those of runs sg_power3 and sg_measure_whole on the same layout built in the developers' build folder
(``runs/speed_grade1.rst``).

The record's rows of the grade had been written by run sg_signoff2 on layout 3, before the pins were put in the order
of 1.2. That change lengthened the wires by 2.5%, beyond the record's 2% tolerance, and the other recorded figures
moved within it. ``signoff run signoff/pdnp_speed_grade.toml --only routing --record`` on the clean8 build (run
sg_record_routing, 7 min 38 s) renewed wire_length_um to 492,079 um; the grade's other rows stay those of layout 3
(power 45.93 mW against 45.65, setup +21.9 ps against +23.7). Since the failed record stopped ``make
signoff-speed-grade`` before the grade's own checks, the grade's part was run again on the same build at the next
commit (run clean8b, below).

Run clean8b: the grade's part again at commit 2a8573a
-----------------------------------------------------

The clean8 clone was brought to commit 2a8573a, which renews the grade's wire-length record and adds documents, and
``make signoff-speed-grade THREADS=8`` ran on its build (26 min 15 s, 10.8 GB peak; CI run ci14 beside it). No
layout stage ran again, since no stage's input changed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/pdnp_speed_grade.toml``
     - SIGNOFF OPEN: 25 checks passed, ``record`` 17 of 17 and goals 4 of 4 among them; open only bench, gatesim,
       coverage and mutants on the pending run ``test=limit`` (``tb/pending``); 45.654 mW, setup +23.7 ps, hold
       +13.0 ps, 3 of 3 faults caught
   * - ``make sg-checks``
     - every own check passed: crossings 14.9 ps (SS) and 14.4 ps (FF) over 8,456 pairs, clk_qtr insertion 248.9 ps
       and skew 26.6 ps at SS, SLVT 13.6%, start utilization 0.5195, aspect 1.299, IR at FF 0.21% and 0.23% from the
       workload and 2.38% and 2.27% vectorless, loop 11 cycles, reset runs clean on both netlists, 6,367 scan flops
       with no bit wrong, hand-off views within 0.84 ps (SS) and 0.45 ps (FF) of the block, two copies routed in a
       parent with 0 violations
   * - ``make sg-check-pin-order``, ``make sg-check-pin-order-fail``
     - 377 signal pins on 1.2's edges in its order; the same check fails on two exchanged LLR pins
   * - ``make sg-equiv-final``
     - EQUIVALENT: the grade's final netlist against its RTL
   * - ``make sg-breakdown``
     - 45.654 mW found again by group, unit, threshold and kind within 0.01 mW

Release 1.3 is commit 2a8573a: it holds the grade as built by clean8 and the record that clean8b compared. It is not
signed off, because the five items of ``tb/pending`` stay open; ``--release`` allows nothing open and was not run.
