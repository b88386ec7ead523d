Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of commit 1150631 with an empty ``build/`` folder: synthesis, every layout
stage, the GDS, the hand-off views, the whole sign-off run and the project's own checks, in 21 minutes 20 seconds on
8 threads. The layout came out identical to the one that full3 judged (the same slack to the femtosecond, the same
wire length and power), and the ``record`` check, which full3 could not apply to itself, compared every figure with
``runs/signoff.csv``::

    figures: synth_cells=73739 core_area_um2=23239 cell_area_um2=10240 wire_length_um=4.7822e+05 power_mw=29.499
             period_ns=1 setup_slack_ns=0.016747 hold_slack_ns=0.004438
    SIGNOFF PASS pdnp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check passed on the rebuilt layout with the figures of the README: crossing arrivals within 11.1 ps
over 8,396 pairs, insertion delay at most 247.2 ps, skew at most 33.0 ps, SLVT 13.0%, loop latency 11 cycles, release
at phase 0 with no unknown control output, 10,704 scan bits through 16 chains with none wrong, and IR drop at FF
2.84% without activity.
