First whole sign-off of the routed block
========================================

The layout was built with ``make gds handoff`` from commit 5627fd9 (4 pattern conditions) and judged by one whole
run, ``signoff run signoff/pdnp.toml -j 8 --out build/signoff/full2``, in 16 minutes. The verdict was
``SIGNOFF FAIL``: 27 checks passed, and two failed, neither of them on the layout::

    FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 123 crossings with no [[crossing]] entry: rst_ring_n (asynchronous) to
          u_ring.u_sync_reset.stage_q[0] (clk_ring), rst_sym_n (asynchronous) to u_clkgen.u_sync_reset.stage_q[0]
          (clk_sym), rst_wr_n (asynchronous) to u_wr_pipe.u_sync_reset.stage_q[0] (clk_wr) and 8 more
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for pdnp: run once with --record, and commit it

The configuration lists no ``[[crossing]]`` yet. The draft that the run wrote (``crossings/unlisted.toml``) names the
three reset synchronizers, the ring handshake synchronizers and the held ring data (``u_ring.request_*`` to
``u_regs.*_q`` and ``u_regs.answer_*`` to ``u_ring.slot_*_q``). Each needs its scheme and reason in
``signoff/pdnp.toml``. The record check needs a committed ``runs/signoff.csv`` from a run with ``--record``.

An earlier whole run (full1, commit bce349c, 8 conditions) gave the same verdict with the same two failures. The
RTL moved to 4 conditions after it, so full2 replaces it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (extracted, after fill)
     - Sign-off
   * - Setup slack, SS
     - +8.7 ps (func)
     - +16.7 ps (func)
   * - Hold slack, FF
     - +4.1 ps (func and shift)
     - +4.4 ps (func and shift)
   * - Hold slack, SS and TT
     - +5.1 ps (SS)
     - +5.2 ps (SS), +5.2 ps (TT)
   * - Cells (no fill or taps)
     - 78,778
     - 79,048 placed
   * - Cell area
     - 10,228 um2
     - 10,240 um2, utilization 54.5%
   * - Global-route overflow
     - 0 (one gcell edge over its adjusted capacity, with free tracks)
     -
   * - Router violations and DRC
     - 0
     - 0 (69,884 markers in the 14 rules that stock blocks break are not judged)
   * - Wire, vias
     - 478,223 um
     - 478,223 um and 756,293 vias, no signal wire on M8 or M9
   * - SLVT share
     - 13.1%
     -
   * - Power, IR drop
     -
     - 29.5 mW at SS, 0.48% (3.0 mV)
   * - Clock skew, port skew, clock slew at TT
     -
     - 14.5 ps, 5.2 ps, 29.3 ps

The clock report of the flow (``build/flow/reports/final_clocks.txt``) gives, from extracted wires:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion SS
     - Insertion FF
     - Spread SS
     - Spread FF
   * - clk_sym
     - 239.7 ps
     - 146.2 ps
     - 8.1 ps
     - 12.7 ps
   * - clk_half
     - 234.4 ps
     - 141.4 ps
     - 3.5 ps
     - 4.0 ps
   * - clk_qtr
     - 259.5 ps
     - 154.7 ps
     - 32.6 ps
     - 20.0 ps
   * - clk_wr
     - 142.5 ps
     - 88.7 ps
     - 2.9 ps
     - 3.5 ps
   * - clk_ring
     - 140.4 ps
     - 86.5 ps
     - 5.0 ps
     - 5.5 ps

The widest spread between two of clk_sym, clk_half and clk_qtr is 27.8 ps at SS and 20.8 ps at FF. Insertion is the
latest late arrival at a register, spread the distance between the earliest and the latest mid arrival.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synthesis to detailed placement
     - about 45 s
     -
   * - clock tree and repair
     - 73 s
     - 6.9 GB
   * - global route and repair
     - 33 s
     - 5.0 GB
   * - detailed route
     - 15 s
     - 4.0 GB
   * - fill, netlist, extraction
     - 10 s
     - 3.2 GB
   * - GDS merge
     - 12 s
     - 1.0 GB
   * - whole sign-off, 8 jobs
     - 16 min 20 s
     - not measured

Open points
-----------

Hold is met with 4.4 ps at FF. Detailed routing took about 5 ps of it (+9.4 ps at global route, +4.1 ps after
extraction), so a hold margin of about 10 ps at global route, or a hold round on the routed database, would leave more
for the flat timing at integration. Setup at SS reads 8 ps worse in the flow than at sign-off. Mutant 96 survives in
the testbench, which is outside the layout. The memories' timing rests on their typical views, so every path through
them is an estimate.
