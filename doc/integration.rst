Integration notes
=================

``pdnp`` is delivered as a hard macro with its GDS, LEF, a Liberty view for each corner, the scan-inserted netlist, the
SPEF and the constraints of both modes. This page lists what the SoC must provide and what it may assume.

Placement and supply
--------------------

The block is a rectangle of 1.3 to 1 with its signal pins on M4 to M7 at the edges listed in the interface
specification: samples, ring, clk_sym, clk_ring, the resets of the read path and of the ring, and scan on the west
edge, LLRs on the east edge, ``wr_in``, ``clk_wr`` and ``rst_wr_n`` in the middle third of the north edge and
``wr_out`` in the middle third of the south edge. Signals use M1 to M7 only, so the SoC may route over the block on
M8 and M9 only where its own supply straps do not clash with the block's. The block's power pins are its M9 straps
(VDD and VSS). The static drop inside the block is within the 3% of the specification at the power of the workload,
fed at those straps, and the SoC's own grid drop adds to it.

Clocks
------

clk_sym and clk_wr must reach the block with a slew within the Liberty limits, and the block's own insertion delay is
in its timing views. clk_half and clk_qtr are made inside the block and never leave it. clk_wr and clk_ring are
asynchronous to clk_sym, and the block has no path between clk_wr and any other clock.

Resets
------

Each reset is asserted asynchronously and released by the SoC at any time, and must stay low for its minimum length
(interface specification, Resets). The three resets are independent. The SoC should hold ``smp_valid`` low while
``rst_sym_n`` is low, because no pair sampled then reaches the LLR port.

Ring
----

Each copy of the block needs its own ``ring_node_id``, tied to a constant at the SoC level. On a dual-actuator drive the
two copies sit one after the other on the ring, and each adds 12 clk_ring cycles to the ring's latency. A ring master
retries a request that came back with status 0x02.

Scan
----

In shift mode the SoC holds every functional input steady, drives ``scan_en`` high and runs all three clock ports at
100 MHz or less. The 16 chains and their lengths are listed with the scan-inserted netlist.

Hand-off folder
---------------

``make handoff`` writes the views and their reports into ``build/flow/handoff`` from the final database of the flow.
Each report is made in its own session with one corner loaded, and a generator that finds a section empty or a value
it cannot read stops the target. The constraint files are written out in full by the layout tool, and the target fails
if either of them sources a file or names an absolute path. In the report names, MODE is ``func`` or ``shift`` and
CORNER is ``SS`` or ``FF``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pdnp.gds``, ``pdnp.lef``
     - layout and abstract
   * - ``pdnp_SS.lib``, ``pdnp_FF.lib``
     - timing models at the slow and the fast corner
   * - ``pdnp.v``, ``pdnp.spef``
     - scan-inserted netlist and its parasitics
   * - ``pdnp_func.sdc``, ``pdnp_shift.sdc``
     - constraints of the functional and the shift mode, standalone
   * - ``reports/timing_MODE_CORNER.txt``
     - setup and hold WNS and TNS in all, by path group and by launch and capture clock
   * - ``reports/interfaces_MODE_CORNER.txt``
     - the five worst setup and hold paths of the samples, LLRs, pass-through, ring, scan and resets, with the input
       or output delay, the reference pin and the slack, and the full report of the worst path of each
   * - ``reports/clocks_MODE_CORNER.txt``
     - insertion delay and skew of each clock, the memory clock pins, the arrivals at the port registers and the
       reference pins of the port budgets
   * - ``reports/crossings_SS.txt``, ``reports/crossings_FF.txt``
     - clock arrivals of every launch and capture pair on the crossings among clk_sym, clk_half and clk_qtr, by
       crossing and direction, with the worst five pairs of each and the 80 ps limit
   * - ``reports/reset_release.txt``
     - clk_sym edges, divider count and divided clock edges after each release of rst_sym_n, from the four-state
       simulation of ``pdnp.v``
   * - ``reports/scan_chains.txt``
     - the 16 chains with their ports, length, inversions, shift clock and flops by functional clock
   * - ``MANIFEST.txt``
     - size, sha256 and maker of every file, with the commit and the digests of the final database and the files
       written with it
