Sign-off and release from a clean checkout
==========================================

``make signoff`` ran in a fresh clone of commit fc2bf52 with an empty ``build/`` folder and an empty home folder:
synthesis, every layout stage with the post-route hold stage, the GDS, the hand-off views and reports, the whole
sign-off run, the project's own checks and the equivalence proof of the final routed netlist, in 23 minutes 24 seconds
on 8 threads. It exited 0. The layout is the one that runs eco1 and full4 judged: the same placed cells, cell area and
slack to the femtosecond. The sign-off's verdict, with the ``record`` check comparing every figure with
``runs/signoff.csv`` and the four faults planted that run at every sign-off::

    figures: synth_cells=73739 die_area_um2=23908 core_area_um2=23239 cell_area_um2=10293 wire_length_um=4.7891e+05
             power_mw=29.523 period_ns=1 setup_slack_ns=0.016752 hold_slack_ns=0.011491 timed_endpoints=26686
    SIGNOFF PASS pdnp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Against clean1, the change is the post-route hold stage (runs/eco1.rst), the memory access check of the testbench,
which catches mutant 96, and the faults of the own checks. The hand-off LEF now has its pins cut out of the
obstructions, which covered every pin in full4:

.. list-table::
   :header-rows: 1

   * - Figure
     - clean1
     - clean2
   * - Hold slack at FF, func and shift (sign-off)
     - +4.4 ps
     - +11.5 ps
   * - Hold slack at SS, func and shift (sign-off)
     - +5.2 ps
     - +29.7 ps
   * - Setup slack at SS, func and shift (sign-off)
     - +16.7 ps, +451 ps
     - +16.8 ps, +451 ps
   * - Placed cells, cell area (flow)
     - 78,778, 10,228 um2
     - 79,498, 10,281 um2
   * - Mutants caught (sign-off), all and control
     - mutant 96 survived
     - 30 of 30, 20 of 20
   * - Faults planted and caught (sign-off)
     - none listed
     - 4 of 4, the fifth only at a release
   * - IR drop at FF (checks)
     - 2.84% without activity
     - 0.25% from the workload, 2.84% without activity
   * - Final routed netlist against the RTL
     - not proven
     - EQUIVALENT (``make equiv-final``)

The mutant run set mutants 103 (scan_en stuck at 0) and 109 (a reset value of the LMS) aside by its own rule and drew
others in their place. The sign-off's IR drop at SS from the workload is 0.40% on VDD and 0.48% on VSS, both at
``u_stats/u_stat_ram1``.

Every project check passed on the rebuilt layout. Crossing arrivals lie within 11.1 ps at SS and 9.3 ps at FF over
8,396 pairs, insertion delay is at most 247.2 ps at SS (clk_qtr) and skew at most 33.0 ps (clk_qtr at SS), SLVT
takes 12.7% of the cells and the adaptation loop 11 cycles. Every release of rst_sym_n lands at phase 0 with no unknown
control output, 6,362 scan flops shift through 16 chains with no bit wrong, and the hand-off check finds no fault in
the ports, the pins, the 1,422 arcs of each view (worst difference 0.82 ps at SS and 0.41 ps at FF) or the routed
pair of copies.

The DRC deck of the sign-off judges 51 of the block's 252 windows of 10 um in a run. Runs of ``signoff run
signoff/pdnp.toml --only drc --seed N`` on the same layout, in the developers' build, passed every time. Seeds 1 to 25
and the default draw together judged 213 of the 252 windows (counted from the window files of each run), with no
marker outside the stock rules. The other 39 windows have not been judged by the deck.

``make check-scripts-fail`` ran on the developers' build of the same layout at commit fc2bf52 (25 bad inputs, each failing as expected, exit 0).

Release run
-----------

``signoff run signoff/pdnp.toml --release`` then ran in the same clone on the same build, in 16 minutes 41 seconds on 8
threads. It plants the fifth fault too, the IR drop check at FF with the memories at fifty times their power, which
failed as planned::

    PASS  faults       5 of 5 items passed, 32 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pdnp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing is on the pending list, so commit fc2bf52 is release 1.0.
