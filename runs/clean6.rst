Clean-checkout run clean6
=========================

``make signoff THREADS=8`` ran in a clean clone of commit 6de2a9f with an empty HOME, in its own build folder. It
rebuilt release 1.0 from RTL to GDS and gave SIGNOFF PASS for ``pdnp`` (29 checks, ``record`` 17 of 17 compared),
then the 1.1 ECO with SIGNOFF PASS for ``pdnp_llr_limit`` (30 checks, ``record`` compared), both with the recorded
figures, and the own checks and proofs of both. It then stopped at release 1.2: the sign-off's ``size`` and ``equiv``
checks found no synthesized netlist of the 1.2 copy, because ``make signoff`` did not ask for ``pr-synth``. That
target was added (commit f809360), the clone was brought to that commit, and ``make signoff-power-recovery
THREADS=8`` ran in the same clone and build folder (23 min 38 s, 11.6 GB peak). It synthesized the copy, found the 1.2
stages up to date, and gave:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/pdnp_power_recovery.toml``
     - SIGNOFF PASS, 30 checks, ``record`` compared; 39.33 mW and 1.28 mW of leakage at SS over the window, setup
       +10.2 ps, hold +11.4 ps, 4 cells added, 0 moved, 18 nets rerouted, 15,228 resized, the figures of pr_record
   * - ``make pr-checks``
     - every own check passed: crossings 17.7 ps (SS) and 9.0 ps (FF), clk_qtr insertion 247.8 ps and skew 32.9 ps,
       IR 0.25% at FF from the workload and 2.82% vectorless, loop 11 cycles, scan, reset and hand-off checks, 0 pins
       moved against 1.1
   * - ``make pr-equiv-final``
     - EQUIVALENT
   * - ``make pr-view-changes``
     - 2,158 arcs at each corner, none lost, added or re-related, none beyond 2.0 ps

The run is therefore not one uninterrupted ``make signoff`` of a single commit: releases 1.0 and 1.1 come from the
clean checkout of 6de2a9f, and release 1.2 from the same clone at f809360, which differs from 6de2a9f only in that
prerequisite. An uninterrupted run of f809360 or later has not been made.

``signoff run signoff/pdnp_power_recovery.toml --release`` then ran in the developers' checkout on the clean6 build.
Run release6 (commit 0e332e8) passed 30 checks, lock and record included, and failed on the IR fault: without the
fault, ``make pr-check-ir`` failed in the fault's copy, which lacked the start cells' status file that the 1.2 route
stage reads, a built file over 1 MB. With that file and the routed DEF of that stage in the fault's needs, run
release7 at commit 9af82fd gave SIGNOFF PASS with 31 checks and 3 of 3 faults caught. That commit is release 1.2.
