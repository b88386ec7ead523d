LLR limit ECO on the routed 1.0 block
=====================================

Release 1.1 adds LLR_LIMIT as a functional ECO on ``build/flow/11_final.odb`` of release 1.0 (commit fc2bf52). The
patched copy of the sources (``make eco-copy``) was synthesized with the 1.0 settings into 73,999 cells, against
73,745 for 1.0. The synthesis does not keep the 1.0 structure: 5,464 of the 6,367 register inputs have another gate
structure in the new netlist, although only 25 of them compute anything new.

Cones
-----

The changed endpoints were found by an equivalence check of the two synthesized netlists with the registers paired by
name and the five new flops cut to inputs, completed by the proof that the 1.0 netlist with the new cones spliced in
equals the new netlist (``tools/eco.mk``). Every endpoint that reads a new flop is taken as changed as well.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
   * - ``u_llr_limit/limit_q[4:0]``, data and clock, new
     - 10
   * - ``u_sova/llr_data[11:0]``, reads the limit
     - 12
   * - ``u_regs/answer_data[4:0]``, reads the limit back
     - 5
   * - ``u_regs/answer_data[9:8]`` (ID version) and ``u_regs/answer_status[1]`` (0x0006 no longer an error)
     - 3

Their fan-in in the new netlist was copied down to register, macro and port outputs: 540 gates and 5 scan flops, with
367 nets of the 1.0 layout reused as inputs. 313 gates of the replaced cones (with the hold and repair buffers that
served them) were left without a load and were removed.

Bounds, derived before the sign-off run
---------------------------------------

``cells_added`` is the copied cone (540), the new flops (5) and an allowance of 35 repair buffers (the trial run added
2), at most 580. ``nets_rerouted`` counts the cone's own nets (545), the reused 1.0 nets that gain a load (367), the
nets of the swept gates (313), the clock leaf, scan-enable branch and scan join (4) and the repair buffers' nets (4),
1,233 in all, plus the neighbours that the router moves. Trial run ``eco_try1`` (with the first cone of 394 gates)
measured 1,264 against 861 wires taken up there, so the neighbours were estimated at 35% of the about 860 wires that the
ECO takes up, 300 nets, for a bound of 1,550. ``cells_moved`` is 0.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (``make eco``)
     - Result
   * - ``12_eco_insert`` (``eco/llr_limit/insert.tcl``)
     - 346,212 fillers removed, every start cell locked, 540 gates and 5 flops added, 313 dead gates removed; the flops
       placed beside the LLR output registers, clocked from the nearest clk_qtr leaf (46.8 um away) and stitched as a
       run of five into chain 0 between two clk_qtr flops
   * - ``13_eco_route``
     - 914 nets with new or reconnected pins routed, no router violation
   * - ``14_eco_repair``
     - extraction, ``repair_design`` (2 slew and 1 capacitance violation, 2 buffers), hold to 12 ps and setup to 20 ps
       on the ECO's own nets with every other net and cell held, legalization with every start cell locked, 85 nets
       routed again, no violation
   * - ``15_eco_final``
     - refill, netlist, extraction: setup +8.7 ps at SS and hold +11.7 ps at FF in the flow's timing

The flow takes about one minute on 8 threads. ``make eco-paths`` gives the worst paths through the new logic:

.. code-block:: text

   setup at SS
   limit write, register file to LLR_LIMIT             2580.1 ps  u_regs/address_q[12] -> u_llr_limit/limit_q[2]
   limit read-back, LLR_LIMIT to register file        3120.4 ps  u_llr_limit/limit_q[4] -> u_regs/answer_data[4]
   limit into the LLR registers                        172.8 ps  u_llr_limit/limit_q[3] -> u_sova/llr_data[4]
   LLR cone, soft-output unit to the LLR registers      19.2 ps  u_sova/bit_reliability[1] -> u_sova/llr_data[4]
   hold at FF
   limit write, register file to LLR_LIMIT             121.7 ps  u_regs/data_q[2] -> u_llr_limit/limit_q[2]
   limit into the LLR registers                        134.2 ps  u_llr_limit/limit_q[0] -> u_sova/llr_data[6]

The long legs are clk_qtr to clk_qtr with over 2.5 ns to spare, and the clk_qtr to clk_sym hop into the LLR registers
has 173 ps. The copied LLR cone is 15 gates deep, since the new synthesis built the lesser of three magnitudes and
the sign as one carry network, and it is the worst new path. ``doc/layout_llr_limit.png`` shows the new gates in
orange, the limit flops in yellow and the LLR registers in green. The read-mux gates sit beside the register file in
the south-west, the gates of the write and read-back legs between it and the east edge, and the limit flops beside the
LLR registers.

Faults found on the way
-----------------------

- The first cone copy reused inner nets of the 1.0 netlist wherever a gate signature matched. The 1.0 repair had
  rebuffered some of those gates with inverters, so one reused net carried another signal in the layout. The
  sign-off's power check then failed on the final netlist (``BENCH FAIL ring read 0100: status 01 data 00000060,
  expected 01 data 00000074``). An equivalence check of the final netlist against the patched netlist, registers
  paired, listed the answer_data endpoints. The cones are now copied down to register, macro and port outputs (394
  gates became 540), and that check is EQUIVALENT.
- ``repair_design`` legalized 101 taps beside its buffers, although every start cell was held from sizing, and the
  sign-off's tap check failed (37.4 um to a tap). Every start cell is now locked through repair.
- The repair's hold on the start cells stayed in the database, and a fault of the own checks that edits the clock
  tree stopped on it (RSZ-3003). The hold is cleared before the database is written; the DEF, netlist and SPEF came
  out byte for byte the same.
- The checker's list of differences between the two netlists stops early in some runs (12, 16 or 20 points). The
  spliced-netlist proof completes it.
- The first bound on ``nets_rerouted`` (1,100) took too few neighbours of the router and was missed by the trial run at
  1,264.
- Run with ``B`` pointed at the ECO, make rebuilt the 1.0 synthesis and floorplan into ``build/flow`` from the patched
  sources, since the ECO's rules named 1.0 through ``B``. Both files were restored from a copy with the digests of
  the 1.0 build, and the ECO's make code now names 1.0 by fixed paths.

Sign-off
--------

Run ``eco_llr_limit1`` is ``signoff run signoff/pdnp_llr_limit.toml -j 8 --record`` on the layout above, with the
hand-off of 1.1 (``make eco-handoff``), the own checks on the ECO layout (``make eco-checks``) and the proof of the
final netlist against the patched RTL (``make eco-equiv-final``, EQUIVALENT, with the hints of both syntheses).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (clean2)
     - 1.1 (eco_llr_limit1)
   * - Setup slack SS, worst of the block
     - +16.8 ps
     - +16.8 ps
   * - Hold slack FF
     - +11.5 ps
     - +11.5 ps
   * - Synthesized cells
     - 73,739
     - 73,999
   * - Cell area
     - 10,293.1 um2
     - 10,314 um2
   * - Power at SS, workload
     - 29.52 mW
     - 29.53 mW
   * - Scan flops, chain 0
     - 6,362, 411
     - 6,367, 416
   * - cells_added, cells_removed, cells_moved, nets_rerouted
     -
     - 547, 313, 0, 1,533

What was not checked: the DRC deck judges a sample of windows in each run, as for 1.0 (19 draws on the clean4
build judged 46 of the 48 windows that hold new cells, ``runs/clean4.rst``). The memories' figures rest on
their typical-only views and are estimates.

Clean checkout and release run
------------------------------

``make signoff`` from a clean checkout of commit 235bfbd (run ``clean3``) took 67 min 43 s on 8 threads. It rebuilt
release 1.0 with a final DEF identical to the one above, gave SIGNOFF PASS for ``pdnp`` (29 checks, record compared),
passed every own check and proved the final netlist, then built the ECO, its hand-off, SIGNOFF PASS for
``pdnp_llr_limit`` (30 checks, record compared, 17 of 17 figures), the own checks on the ECO layout and EQUIVALENT for
its final netlist against the patched RTL.

``signoff run signoff/pdnp_llr_limit.toml --release`` on the eco_llr_limit1 build (run ``release2``) passed every
check but faults::

    ERROR faults       2 of 3 items passed, 13 s
            error eco_ir_drop_hot_memories: the command fails without the fault: make: *** [eco/llr_limit/checks.mk:31:
            eco-check-ir] Error 2

The sign-off's copy of the project leaves out built files of over 1 MB unless the fault names them, and the ECO's IR
check depends on the ECO's stages, so make found no ``build/flow/11_final.odb``. The fault now needs the 1.0 and ECO
databases and both syntheses. In a copy made the same way with the fault planted, ``make eco-check-ir`` failed with
``FAIL static IR drop on VDD at FF: 4.66 %, limit 3 %``. The release run has not been repeated after that change.

Run ``clean4`` (``runs/clean4.rst``) repeated ``make signoff`` from a clean checkout of commit 69e62ef, which holds
that change, on a machine that had never built the project: SIGNOFF PASS for both configurations with the recorded
figures. The release run of ``signoff/pdnp_llr_limit.toml`` on that build (run ``release4``) then passed with every
fault caught, among them ``eco_ir_drop_hot_memories``.
