Release 1.1 from a clean checkout
=================================

Clean checkout
--------------

``make signoff THREADS=8`` ran in a fresh clone of commit 69e62ef with an empty ``build/`` folder and an empty home
folder, on a machine that had never built the project: synthesis and every layout stage of release 1.0, its GDS,
hand-off, whole sign-off, own checks and final-netlist proof, then the ECO of release 1.1 (copy, synthesis, cones,
stages 12 to 15), its hand-off, the frozen-list check, the whole sign-off of ``signoff/pdnp_llr_limit.toml``, the own
checks on the ECO layout and the proof of its final netlist. It exited 0 after 64 min 41 s, with a peak of 12.7 GB::

    SIGNOFF PASS pdnp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS pdnp_llr_limit: 30 passed; not applicable: lock, antenna, rebuilt, levels

``lock`` is not applicable in a clone outside the developers' folder, since the reference that the sign-off compares
the limits files with is not there; the release runs below judged it. The ``record`` check compared 17 figures of
each configuration with ``runs/signoff.csv`` and found every one unchanged, so release 1.0 rebuilt with the figures of
clean2 and the ECO with those of eco_llr_limit1 and clean3:

.. list-table::
   :header-rows: 1

   * - Figure
     - pdnp (1.0)
     - pdnp_llr_limit (1.1)
   * - Setup slack at SS (sign-off)
     - +16.75 ps
     - +16.76 ps
   * - Hold slack at FF (sign-off)
     - +11.49 ps
     - +11.49 ps
   * - Synthesized cells, cell area
     - 73,739, 10,293 um2
     - 73,999, 10,314 um2
   * - Timed endpoints, wire length
     - 26,686, 478,910 um
     - 26,706, 487,570 um
   * - Power from the workload at SS
     - 29.52 mW
     - 29.53 mW
   * - ECO goals
     - none
     - 547 cells added, 0 moved, 1,533 nets rerouted
   * - Final netlist against the RTL (the patched RTL for 1.1)
     - EQUIVALENT
     - EQUIVALENT

The own checks on the ECO layout gave the figures of eco_llr_limit1: crossing arrivals within 17.6 ps at SS (the pair
``u_llr_limit/limit_q[3]`` on clk_qtr to ``u_sova/llr_data[8]`` on clk_sym) and 9.0 ps at FF over 8,456 pairs;
insertion at most 247.8 ps and skew at most 32.9 ps (clk_qtr, SS); 10,199 of 80,002 cells in SLVT (12.7%); IR drop
at FF 1.8 mV on VDD and 2.0 mV on VSS from the workload and 20.5 and 21.9 mV vectorless; 15 scan chains of 6,367
flops with chain 0 at 416; every release of rst_sym_n at phase 0.

Release runs
------------

``signoff run signoff/pdnp_llr_limit.toml --release -j 8`` then ran in the developers' checkout at the same commit
with no uncommitted change, on the clean4 build (run ``release4``), in 29 min 49 s. It plants every fault of the
configuration, the IR fault that had failed in release2 among them, and judged the lock::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 580 s
            eco_scan_tied_scan_input: the command exited with 2 and printed 'FAIL chain'
            eco_crossings_late_active_copy: the command exited with 2 and printed 'FAIL crossing skew at FF'
            eco_ir_drop_hot_memories: the command exited with 2 and printed 'FAIL static IR drop on VDD at FF'
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pdnp_llr_limit: 31 passed; not applicable: antenna, rebuilt, levels

Nothing is on the pending list, so commit 69e62ef is release 1.1.

An earlier try of the same release run (``release3``) also gave SIGNOFF PASS with 31 checks, but the checkout held
uncommitted files of the view comparison below during it, and a make call in it copied the ECO's sources again
(the same content) part way through the run. It is not counted; release4 replaced it.

``signoff run signoff/pdnp.toml --release -j 8`` on the same build and checkout (run ``release5``, 33 min 46 s)
confirmed release 1.0 on this machine, with its fifth fault planted::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 901 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pdnp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Timing views against release 1.0
--------------------------------

``make eco-view-changes`` (``flow/view_changes.py``, added at commit 1141ec6, after the release commit; it changes no
view of the hand-off) compared the Liberty views of the clean4 build's two hand-off folders arc by arc, at every point
of the 1.0 tables. No arc is missing from either view or related to another clock. The arcs that moved by more than
0.5 ps::

    CHECK SS: 2158 arcs in both views, 1784 within 0.50 ps at every point of the reference table, 374 beyond
    GROUP SS early llr_data: 8 of 24 arcs beyond 0.50 ps, from +0.56 to +0.68 ps
    GROUP SS late llr_data: 6 of 24 arcs beyond 0.50 ps, from +0.51 to +0.58 ps
    GROUP SS hold ring_node_id: 6 of 8 arcs beyond 0.50 ps, from -0.99 to -0.99 ps
    GROUP SS setup ring_node_id: 6 of 8 arcs beyond 0.50 ps, from +1.32 to +1.33 ps
    GROUP SS early wr_out: 174 of 288 arcs beyond 0.50 ps, from -8.08 to +9.31 ps
    GROUP SS late wr_out: 174 of 288 arcs beyond 0.50 ps, from -8.22 to +9.46 ps
    CHECK FF: 2158 arcs in both views, 1932 within 0.50 ps at every point of the reference table, 226 beyond
    GROUP FF hold ring_node_id: 3 of 8 arcs beyond 0.50 ps, from -0.50 to -0.50 ps
    GROUP FF setup ring_node_id: 6 of 8 arcs beyond 0.50 ps, from +0.51 to +0.51 ps
    GROUP FF early wr_out: 107 of 288 arcs beyond 0.50 ps, from -3.30 to +3.73 ps
    GROUP FF late wr_out: 110 of 288 arcs beyond 0.50 ps, from -3.34 to +3.78 ps

Of the 576 clock-to-output arcs of wr_out (144 bits, rise and fall, early and late), 348 moved at SS, by +9.5 to -8.2
ps, and 217 at FF, by +3.8 to -3.3 ps. The wires of these outputs and of their drivers are unchanged in the DEF, and
so are the clk_wr tree's: the change is coupling to wires that the ECO's router moved beside them. The net from
``u_wr_pipe/stage2_q[65]`` (QN) to its output inverter runs 42 um down M7 from the pass-through register above the
memory row to the south edge, with the same wire in both layouts, and went from 6.02 to 7.08 fF. The outputs of
coefficient-bank registers that now also feed the ECO's new read-mux gates were rerouted beside it: the net of
``u_bank/field_q[242]`` runs 8.5 um on the next M7 track, that of ``u_bank/field_q[72]`` 3.1 um, and a new ECO net 2.1
um (read from the two DEFs by a one-off script, which is not part of the project). In all (by the same script), 13,698
of the 87,351 nets whose wires the ECO left as they were changed capacitance by more than 1 aF. The hand-off's
interface report leaves every wr_out at least 693.5 ps of setup slack at SS (wr_out[64], arrival 377.4 ps against
1,070.9 ps required), and the early arcs' largest fall at FF is 3.3 ps. The ring_node_id setup arcs grew by 1.3 ps at
SS, the llr_data arcs by at most 0.7 ps.

DRC draws on the ECO layout
---------------------------

The sign-off's DRC deck judges 51 of the die's 252 windows of 10 um in a run. On the clean4 build, 18 runs of
``signoff run signoff/pdnp_llr_limit.toml --only drc --seed N -j 5`` (N from 1 to 18, three at a time, 8 to 10
minutes each) passed like the default draw of clean4, each with 0 markers outside the rules that stock blocks break
too. The 19 draws judged about 218 of the 252 windows. Of the 48 windows that hold the ECO's 545 new cells, 46 were
judged; the two that were not lie side by side about 107 to 127 um from the west edge and 19 to 29 um from the south
edge, and hold 13 new cells. Windows were told apart by the centre of the cell shapes in each window file, with a
one-off script that is not part of the project, so the counts may be off by a window or two.
