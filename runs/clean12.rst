Clean rebuild of release 1.5 and its release bars
==================================================

Run clean12 rebuilt the repaired level from a clean clone of commit df390ee, release 1.5, in ``/work/clean12`` with a
build folder of its own and an empty HOME (``env -i PATH=... HOME=...``), on the machine of run clean11 with none of
that run's results. It ran ``make pr-gds``, which rebuilt releases 1.0 to 1.2 to GDS, then ``make signoff-repair
THREADS=8`` beside a power-only sign-off of release 1.2 (``make pr-copy``, then ``signoff run
signoff/pdnp_power_recovery.toml --only power``, 39.331 mW as in its record), in 1 h 1 min 8 s with a peak of 8.1 GiB.

The repair's copy, synthesis, flow, hand-off, early sign-off, constraint audits and placed-netlist proof passed, and
the whole sign-off gave SIGNOFF PASS with 30 checks, the record among them (17 of 17), so every main figure of run
repair1 came out again: setup +10.789 ps at SS, hold +13.956 ps at FF, 39.294 mW and 1.3245 mW of leakage over
the window, 74,833 cells from synthesis and 80,789 placed. The level's own checks then passed with the figures of run
repair1 (insertion 242.4 ps, skew 32.1 ps, crossings 7.2 and 9.0 ps, vectorless drop 2.88%, pins at their 1.2 sites
with the bad input caught).

``make signoff-repair`` stopped at the view comparison: ``FAIL the hand-off folder
build/eco/power_recovery/flow/handoff is missing``. The target built 1.2's GDS but not its hand-off, which ``make
signoff`` builds before it in 1.2's own sign-off. The rest ran in the same clone (``make pr-handoff``, then the view
comparison and its bad input, the final netlist's proof, the breakdown, the power comparison and its bad input, and
the recovery margin), and every step passed with the figures of run repair1. The target now depends on
``pr-handoff`` as well (``repair/repair.mk``).

Run release11 ran ``signoff run signoff/pdnp_repair.toml --release`` on the developers' build of the same layout, from
the project beside its lock: SIGNOFF PASS with 30 checks, the lock (3 of 3), the record (17 of 17) and 4 of 4 faults
among them.

The DRC deck's draws with seeds 1 to 4 on the same layout (``signoff run signoff/pdnp_repair.toml --only drc --seed
N``, runs repair_drc_seed1 to 4) all passed, and with the default draw of run repair1 judged 164 of the 252
windows (``speed_grade/drc_windows.py --def build/repair/build/flow/11_final.def`` over the five run folders).
