Release 1.6: the ring node's handshake after a read path reset
==============================================================

Release 1.6 mends a fault of the ring node of release 1.5 and lays the mended function out again from synthesis as
``pdnp_ring_reset``. Every run below was made on a new machine in the developers' build, with 8 threads for the flow
and the whole sign-off runs, unless it says otherwise. The level's copy is ``build/ring_reset``, and its flow's
database is ``build/ring_reset/build/flow``.

Fault and fix
-------------

A read path reset (rst_sym_n) that falls within the handshake of a ring request left the node waiting for an
acknowledge that could not come. After its reset the register file acknowledges no request until it has seen the
request line low, and the node of release 1.5 left WAIT_ACKNOWLEDGE only on the acknowledge or when the request's
answer slot was done. A slot is done when the frame's first data byte or its status byte leaves unanswered, or when a
later request event is handed the same slot and refused. A 3-byte read, cut after its address bytes, has no such
byte, so the request stayed high and every later request was refused as busy (status 0x02, zero data) until the slot
came round, four events later. With clk_ring at 10.036 ns, the reset falling 9.8 ns before the request and a full read
of LMS_STEP requested 160 ns after the reset ended, that read and the next three were refused, and the fifth was
executed. The node of release 1.2, with two slots, refused two.

The node now registers the synchronized read path reset once more and gives a waiting handshake up at the clk_ring
edge after it sees the reset end: the request line falls, and the request's slot is marked 0x03 if no answer came
(``eco/ring_reset/rtl.patch``). A handshake given up earlier, at its answer's byte, is unchanged. A probe of the node
alone showed the synchronizer's output falling at edge 23, the request at 24, a request event at 25 refused and one at
26 accepted, so a request from the third clk_ring edge after the node sees the reset end is executed
(``doc/interface.rst``, Read path reset seen from the ring). The rule of ``doc/spec.rst`` for requests at the end of a
handshake, e + 10 or later, holds with room. The node has one register more, and no other outcome of the ring and
reset runs changed.

The test
--------

The bench patch (``eco/ring_reset/bench.patch``) ends run ``test=resets`` with a sweep of the handshake. A 3-byte read
of a coefficient memory word, whose execution the memory pins show, is cut by the read path reset at 26 phases from
10.6 ns before its request to 14.4 ns after it, after one round of the reported case itself (LLR_LIMIT, then
LMS_STEP 20 edges after the request), and each round ends with a full read 10 to 13 clk_ring edges after the reset
ends, which must be executed at its first try with the register's value. Reads of 4 to 7 bytes, a 6-byte write and
8-byte reads and writes follow at twelve phases. Last come 8-byte reads and coefficient memory writes and two 3-byte
reads under resets of 200 and 350 clk_sym cycles, which outlast the frame, so that the node gives the handshake up as
its answer byte leaves, before it sees the reset end. The sweep fails when no handshake was cut, or when no read or
no write was answered 0x03 with the long reset still low. On the RTL of release 1.5 it fails at its first round, in
the simulator at seed 1:

.. code-block:: text

   BENCH FAIL read of 0002 at clk_ring edge 4256: status 02 data 00000000, expected 01 data 00000668; read path
   reset -9.6 ns from the request at edge 4236 of 3-byte frame 5100060000000000, reset end at edge 4241
   BENCH FAIL read of 0002 at clk_ring edge 4291: status 02 data 00000000, expected 01 data 00000668; ...
   BENCH FAIL stopped after 5 mismatches

On the mended RTL it passes in the simulator and in the sign-off's build (run ring_reset1):

.. code-block:: text

   ring handshake reset sweep: 27 3-byte reads, reset from -10.6 to 14.4 ns around the request, 19 cut, 7 executed
   first, 1 not seen (?ccccccccccccccccccxcxxxxxx), 27 of 27 following reads done
   ring handshake reset frames: 42 frames of 4 to 8 bytes at 12 reset phases, 25 requests cut, 11 executed first,
   42 of 42 following reads done
   ring handshake long reset: 26 frames with rst_sym_n low for 200 and 350 clk_sym cycles, 20 requests cut, 6
   executed first, 6 reads and 8 writes answered 03 with the reset low, 26 of 26 following reads done

The other eleven runs are unchanged by the patch and pass on both RTLs in the simulator. The sweep adds 16.5 us of
simulated time to run ``test=resets`` (86.1 us in all).

The first version of the patch had no long resets. Its whole sign-off (run ring_reset1) passed, but the coverage
check listed the node's branch that gives a handshake up as its answer byte leaves, and the substitution of 0x03 for
a status byte whose slot has no answer, as not reached (701 of 704 lines, 269 of 271 branches), because with the
mend a reset of 48 clk_sym cycles always ends first. The long-reset rounds reach both. With the branch deleted in a
scratch copy the bench still passes, because the substitution then answers 0x03 and the handshake ends at the reset
end instead; the two differ only in the first two clk_ring edges after the node sees the reset end, where
``doc/interface.rst`` promises nothing. With the substitution's 0x03 replaced by the slot's stored status the run
fails (a cut write came back 0x01 with no memory write), and with the long rounds set to 48 cycles it fails on its
own guard (``0 reads and 0 writes answered 03 before the reset ended``).

Layout
------

The level runs the repair's flow unchanged (``repair/flow``, with the die, core and pin sites of release 1.2 from
``repair/flow/pin_sites.tcl``) on the mended RTL, so that it replaces release 1.5 in place. The locked limits are
those of release 1.5 (``signoff/pdnp_repair.limits.toml``). Run repair2 rebuilt release 1.5 on the same machine from
the same commit first, for the comparisons that read its layout, views and power.

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.5 (run repair2)
     - Release 1.6 (run ring_reset_flow1)
   * - Synthesis
     - 74,839 cells, 11,682.1 um2
     - 74,906 cells, 11,693.7 um2
   * - Floorplan, starting utilization
     - 52.50%
     - 52.55%
   * - Global route, overflow left
     - 19 tracks on 19 edges
     - 3 tracks on 3 edges
   * - Route ECO, setup at SS and hold at FF in the flow
     - +23.0 ps, +14.2 ps
     - +23.1 ps, +14.3 ps
   * - Threshold recovery to the margin of 5 ps
     - 7,299 SLVT to LVT, 10,159 LVT to RVT
     - 8,612 SLVT to LVT, 10,064 LVT to RVT
   * - Final, router DRC
     - 0
     - 0

Run repair2 gave the figures of run repair1 again (setup +10.789 ps, hold +13.956 ps, 39.294 mW), so the flow and the
sign-off repeat exactly on this machine at 8 threads. Its whole sign-off passed 29 checks and failed ``faults``,
because the fault ``repair_pin_sites_swapped`` compares with release 1.2's final DEF, which was not built on this
machine; ``make signoff-repair`` builds it first.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - ring_reset_ci1
     - ``make ring-reset-ci``: the constraint audits, early sign-off on the placed DEF and the proof of the placed
       netlist
     - audits pass and the bad case fails, early PARTIAL with 5 passed, EQUIVALENT, 236 s
   * - ring_reset_record
     - the whole sign-off with ``--record``, on the sources of commit 0124945 with a bench patch that only moved the
       cases' folder (``build/signoff/pdnp_ring_reset_rec``, 20 min)
     - SIGNOFF PASS, 29 checks, the record written; the layout figures of run ring_reset1
   * - ring_reset1
     - the whole sign-off of commit 0124945, whose bench patch had no long-reset rounds
     - SIGNOFF PASS, 30 checks, record 17 of 17, faults 4 of 4: setup +11.1 ps (func SS) and +451.7 ps (shift SS),
       hold +13.8 ps at FF, 39.44 mW and 1.31 mW of leakage over the window, drop 0.49% (3.1 mV), 74,900 cells from
       synthesis and 80,637 placed, 0 router violations, DRC passed on its 51 windows; bench 17 of 17, gate-level 24
       of 24, coverage 99.6% of lines and 99.3% of branches, mutants 30 of 30 and 20 of 20
   * - release12
     - ``signoff run signoff/pdnp_ring_reset.toml --release -j 6`` on the same sources, beside the project's lock
     - SIGNOFF PASS, 30 checks, lock 2 of 2, record 17 of 17, faults 4 of 4
   * - ring_reset_checks1
     - ``make ring-reset-checks`` and the level's own checks of ``make signoff-ring-reset`` on the same layout
     - every check and bad input passes: insertion 242.6 ps (clk_qtr SS), skew 28.0 ps, crossing pairs 13.5 ps (SS)
       and 17.7 ps (FF), drop 0.21% and 0.20% at FF and 2.42% and 2.52% vectorless, loop 11 cycles, 6,446 scan
       flops all chained, 2,158 view arcs within 0.87 ps of the block, 377 pins at their 1.5 sites, views against
       1.5 with no arc lost, added or re-related, final netlist EQUIVALENT, recovery margin 0.6 ps
   * - ring_reset2
     - the whole sign-off of commit a68f850, with the long-reset rounds (``build/signoff/pdnp_ring_reset``, 21 min)
     - SIGNOFF PASS, 30 checks, record 17 of 17, faults 4 of 4, every layout figure as in run ring_reset1; bench 17
       of 17, gate-level 24 of 24, coverage 704 of 704 lines and 271 of 271 branches, mutants 30 of 30 and 20 of 20
   * - ring_reset_checks2
     - the breakdown, the power comparison with its bad input and the recovery margin again, on run ring_reset2
     - the figures of ring_reset_checks1
   * - release13
     - ``signoff run signoff/pdnp_ring_reset.toml --release -j 8`` on the sources of a68f850, beside the project's
       lock (21 min)
     - SIGNOFF PASS, 30 checks, lock 2 of 2, record 17 of 17, faults 4 of 4

The first whole run had no row in ``runs/signoff.csv`` for the level, so it ran with ``--record``, as the first runs
of the repair and the derivative did. The hand-off manifest of the copy needs the project's git repository, which
the developers' build, a link outside the clone, does not reach; those runs set GIT_DIR and GIT_WORK_TREE to the
clone. Run ring_reset2 overlapped the repair's whole sign-off inside run clean13 by about ten minutes; each peaked
under 11 GB.

The power comparison with release 1.5 (``build/ring_reset/measure/power_compare.txt``; its columns headed 1.2 are
the reference, here 1.5's run repair2):

.. code-block:: text

   unit           cells   cells       1.2    scaled ring_reset    change  leak 1.2      leak
   u_ring           384     385     0.048     0.048     0.048    +0.000     0.001     0.001
   u_sova          1255    1255     1.933     1.932     1.971    +0.039     0.038     0.039
   top            74068   73915    19.262    19.263    19.305    +0.042     0.368     0.369
   all            80795   80643    39.294    39.294    39.438    +0.144     1.325     1.314

   threshold      cells   cells       1.2    scaled ring_reset    change  leak 1.2      leak
   SLVT            3862    3702     3.013     3.013     2.865    -0.148     0.259     0.253
   LVT            22999   22807    12.815    12.815    12.694    -0.121     0.220     0.214
   RVT            53928   54128    11.696    11.696    12.109    +0.413     0.071     0.074

Clean rebuild
-------------

Run clean13 cloned commit 0124945 into ``/work/clean13``, with a build folder of its own and an empty HOME (``env -i
PATH=... HOME=...``), and ran ``make signoff-repair signoff-ring-reset THREADS=8``. The first target rebuilt releases
1.0 to 1.2 and the repair from synthesis, and the repair's whole sign-off gave SIGNOFF PASS with 30 checks, the record
and its pin fault on 1.2's final DEF among them, with the figures of run repair1. It then stopped at the repair's power
comparison, which reads 1.2's sign-off run, made only by ``make signoff``, as in run clean12. In the same clone, a
power-only sign-off of 1.2 (``make pr-copy``, then ``signoff run signoff/pdnp_power_recovery.toml --only power``, 8 min
42 s) was made, the clone was advanced to a68f850, whose sources of releases 1.0 to 1.5 are those of 0124945, the
repair's remaining checks ran (power comparison -0.037 mW against 1.2 with its bad input, recovery margin 0.7 ps), and
``make signoff-ring-reset THREADS=8`` built release 1.6 from its copy in 36 min 14 s with a peak of 7.9 GiB. Its flow
gave a final DEF identical to the developers' build's, its whole sign-off SIGNOFF PASS with 30 checks (record 17 of 17,
faults 4 of 4), and every own check and bad input passed with the figures of ring_reset_checks1. The first part took 46
min 24 s.

The DRC deck's draws with seeds 1 to 4 on the same layout (``signoff run signoff/pdnp_ring_reset.toml --only drc --seed
N -j 3``, four side by side, 11 min each, runs ring_reset_drc_seed1 to 4) all passed, and with the default draw of run
ring_reset2 judged 165 of the 252 windows (``speed_grade/drc_windows.py --def build/ring_reset/build/flow/11_final.def``
over the five run folders); the other 87 have not been judged. A whole ``make signoff`` of the commit has not been run.
