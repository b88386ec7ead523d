Size against the number of conditions
=====================================

The first synthesis of the complete RTL was repeated at both ends of the accepted range of ``NUM_CONDITIONS``
(``make sizes``, synthesis at SS with the flow's own script, commit 2614ec4). The counts are those of the synthesized
netlist, before scan and placement.

.. list-table::
   :header-rows: 1

   * - NUM_CONDITIONS
     - Cells
     - Registers
     - Area (um2, with macros)
     - Clock margin by the synthesis estimate
   * - 4
     - 73,745
     - 6,362
     - 11,579.7
     - 8 ps
   * - 8
     - 78,218
     - 6,770
     - 12,152.4
     - 16 ps
   * - 12
     - 81,249
     - 7,178
     - 12,594.6
     - 2 ps

Each condition adds about 940 cells, mostly in the 16 condition selects of the branch-metric array and in the bank.
The first placed run at 8 conditions grew from 78,218 to 82,114 cells (5%) through scan, port buffers and repair.

The planned 50,000 cells are missed at every size, because the soft-output unit (about 27,000 cells against 15,000
planned) and the branch-metric array (about 27,000 against 21,000) are larger than the plan estimated. Both follow
from the specified arithmetic: the soft-output unit updates 22 positions of 8 survivors with four saturating sums and
a four-way minimum each, and every one of the 32 hypothesis units holds two products, a square and a scale. The number
of conditions was set to 4, which comes nearest the planned size, and the miss stays listed in the README.
