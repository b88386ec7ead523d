Clean-checkout run clean7
=========================

``make signoff THREADS=8`` ran once, without a stop, in a clean clone of commit 99d6ea0 with an empty HOME and an
empty build folder of its own. Commit 99d6ea0 holds release 1.2 (commit 9af82fd) and only documents after it. The
run rebuilt release 1.0 from RTL to GDS, the 1.1 ECO on the routed 1.0 database and the 1.2 ECO on the routed 1.1
database, ran the sign-off of all three configurations and the project's own checks and proofs on each layout, and
exited 0 after 78 min 9 s, with a peak of 13.1 GB (``/usr/bin/time -v``; 640% of a CPU on average).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/pdnp.toml``
     - SIGNOFF PASS, 29 checks, ``record`` 17 of 17 compared: 29.523 mW, setup +16.8 ps, hold +11.5 ps
   * - ``make checks``, ``make equiv-final`` (1.0)
     - every own check passed; EQUIVALENT
   * - ``signoff run signoff/pdnp_llr_limit.toml``
     - SIGNOFF PASS, 30 checks, ``record`` 17 of 17 compared, goals 6 of 6: 29.532 mW, setup +16.8 ps, hold +11.5 ps
   * - ``make eco-frozen-check``, ``make eco-checks``, ``make eco-equiv-final`` (1.1)
     - the frozen check and every own check passed, the pin comparison with 1.0 among them; EQUIVALENT
   * - ``make pr-synth``, ``signoff run signoff/pdnp_power_recovery.toml``
     - SIGNOFF PASS, 30 checks, ``record`` 17 of 17 compared, goals 8 of 8: 39.331 mW at SS over the window, setup
       +10.2 ps, hold +11.4 ps, cells_resized 15,228
   * - ``make pr-checks`` (1.2)
     - every own check passed: crossings 17.7 ps over 8,456 pairs at SS and 9.0 ps at FF, clk_qtr insertion 247.8 ps
       and skew 32.9 ps at SS, SLVT 4.4%, IR 0.25% at FF from the workload and 2.82% vectorless, loop 11 cycles,
       6,367 scan flops in chains, hand-off views within 0.82 ps (SS) and 0.41 ps (FF) of the block, 0 of 379 pins
       moved against 1.1
   * - ``make pr-equiv-final``
     - EQUIVALENT
   * - ``make pr-view-changes``
     - 2,158 arcs at each corner, none beyond 2.0 ps of 1.1

No check failed or was skipped; lock, antenna, rebuilt and levels are not applicable to these runs (the lock is
compared by the release runs, in the developers' checkout), and frozen is not applicable to release 1.0. Every figure
above equals that of the records of runs clean2 and clean4 (1.0 and 1.1) and pr_record (1.2).

The layout stages took seconds each (``build/flow/logs/stages.txt``: detailed route 12 s, the threshold recovery of
1.2 129 s), far less than in the first runs of the same stages, so the layout tool on this machine served results
that it had made before for the same inputs. The 78 minutes are therefore not the time of a first build on a new
machine; clean4 took 65 min for releases 1.0 and 1.1 on a new one.

Release run on this build
-------------------------

``signoff run signoff/pdnp_power_recovery.toml --release -j 8 --out build/signoff/release8`` then ran in the
developers' checkout at commit 99d6ea0, with no uncommitted change and ``build/`` linked to the clean7 build (run
``release8``, 22 min 42 s, 12.5 GB peak). It gave SIGNOFF PASS with 31 checks, ``lock`` (3 of 3) and ``record`` (17
of 17) among them, goals 8 of 8 and 3 of 3 faults caught, the IR fault planted only at a release included. Release
1.2 stays commit 9af82fd, whose release run was release7 on the clean6 build (``runs/clean6.rst``).

DRC draws on the 1.2 layout
---------------------------

The sign-off's DRC deck judges 51 of the die's 252 windows of about 10 um in a run, and the threshold swaps of 1.2
change implant layers across the whole block. Besides the default draw, which every whole run of 1.2 makes, 18 runs
of ``signoff run signoff/pdnp_power_recovery.toml --only drc --seed N -j 3`` (N from 1 to 18, two at a time beside
the runs above, 9 to 12 minutes and 3.1 GB each) passed on the 1.2 layout of the clean6 build, which is the same
layout, each with 0 markers outside the rules that stock blocks break too. Seeds 5 to 18 ran from the developers'
checkout at 99d6ea0 (logs ``pr_drc_seed5`` to ``18``); seeds 1 to 4, which had passed on the clean4 build before
(runs pr_drc_seed1 to 4), ran again in the clean6 clone to count their windows, since their results had gone with the
clean4 folder.

Together the 19 draws judged between 204 and 210 of the 252 windows: windows were told apart by the overlap of their
layers' extents in each window file, either by centres within 3 um or by the 18 by 14 grid, with a one-off script
that is not part of the project. Three of the four new cells (both AO21 enables and the gate of ``u_coef_ram1``) lie
in judged windows; the gate of ``u_coef_ram0``, at (19.9, 39.7) um beside the memory row, could not be placed in a
judged window by that count. The other windows have not been judged by the deck on the 1.2 layout.
