First placement of the full design
==================================

The first run of the flow through detailed placement (``make place``, commit c0ad5ae, 8 conditions) took the full
RTL from synthesis to a legal placement in about half a minute, with ideal clocks at SS and the 5% and 10% derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesis
     - 77,811 cells, 6,770 registers, 12,112 um2 with the memories
   * - Core and die
     - 177.88 x 136.89 um core at 51.99% starting utilization, 180.0 x 139.1 um die
   * - After placement
     - 82,114 cells, 13,094 um2, 54%
   * - Setup slack and TNS at SS
     - +21.3 ps, 0
   * - SLVT share
     - 14.8%
   * - Slew, capacitance and fanout violations
     - 0
   * - Trial global route
     - 28% of the tracks used, 2 overflowing edges

Without guidance the placer mirrored the plan, with the front end in the east and the soft-output unit in the west,
so the LLR registers were pulled across the die to their pins. The registers of the front end, the ACS and the
soft-output unit now start spread over their planned regions, and the placer is free from there. That restored the
planned orientation at the same wire length. Seeding every unit cost 15% more wire for no gain in slack, so the other
units start free.

Half-density blockages over the memory channels left them empty, because the placer treats a region that holds
cells or a density limit as closed to all others, so they were taken out and the memories keep only their 2 um
halos. Whole units cannot be fenced for the same reason, and because flat synthesis drops the units' names from most
cells. Only the pass-through stages and the port registers are fenced. The worst path at SS ran through a
hypothesis unit of the branch-metric array, from a condition select register to the metric register, with 51 ps of
slack before repair.
