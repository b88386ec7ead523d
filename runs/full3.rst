Crossing list and the recorded sign-off
=======================================

full2 failed only on ``crossings`` (123 crossings with no entry) and on ``record`` (no ``runs/signoff.csv``). The
configuration now lists the schemes of every crossing that the check found:

.. list-table::
   :header-rows: 1

   * - From
     - Scheme
   * - ``rst_sym_n``, ``rst_wr_n``, ``rst_ring_n``
     - reset, each into its own two-flop synchronizer
   * - ``u_ring.request``, ``u_regs.acknowledge``, ``u_clkgen.rst_sym``
     - synchroniser
   * - ``u_ring.request_*`` into ``u_regs.*_q``, ``u_regs.answer_*`` into ``u_ring.slot_*_q``
     - qualified, loaded on the synchronized request or acknowledge

``signoff run signoff/pdnp.toml --only crossings`` passed 8 of 8 items on the full2 layout. The whole run was then
repeated on the same layout (commit 6e1f387, RTL and flow unchanged since 5627fd9) with ``--record``, which wrote
``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 243 s
    PASS  crossings    8 of 8 items passed, 346 s
    PASS  rtl          7 of 7 items passed, 624 s
          note: not a full proof: 1697 of 19981 compare points rest on 20000 random cycles
    PASS  clocks       25 of 25 items passed, 798 s
    PASS  gatesim      22 of 22 items passed, 893 s
    PASS  drc          3 of 3 items passed, 918 s
    PASS  ir           2 of 2 items passed, 933 s
    PASS  mutants      2 of 2 items passed, 1036 s
    SIGNOFF PASS pdnp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - full2
     - full3
   * - Verdict
     - FAIL (crossings, record)
     - PASS
   * - Setup slack, SS
     - +16.7 ps
     - +16.7 ps
   * - Hold slack
     - +4.4 ps
     - +4.4 ps
   * - Power, IR drop
     - 29.5 mW, 0.48%
     - 29.5 mW, 0.48%
   * - Run time, 8 jobs
     - 16 min
     - 17 min 26 s

The ``rtl`` check proves most of the netlist against the RTL and rests 1,697 of 19,981 compare points, the ACS
decisions among them, on 20,000 random cycles. The equivalence of the placed netlist with the RTL that CI runs is a
full proof. ``record`` compares nothing on the run that writes it. Antenna rules do not exist in the kit, and nothing
is frozen or hardened apart, so those checks do not apply.
