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
