Memory clock pins on the register tree
======================================

The six memories' clock pins are taken off clk_qtr before the tree is built and joined to the register tree after it.
In cts2 each pin was joined to the leaf net nearest to it. A leaf net then carried up to four memory clock pins of
25 fF each (``u_stat_ram2`` and ``u_stat_ram3`` both on ``clknet_leaf_23__007155_``), and the clock report showed
the registers on those leaves far behind the rest of clk_qtr::

    func_SS
      clock      sinks     first      mean      last insertion      skew
      clk_qtr      678     217.8     225.6     288.3     310.9      70.4
      crossing clk_sym and clk_qtr: spread 70.0

In cts3 each memory gets a BUFx12f of its own, fed from the net that feeds the nearest leaf buffer, so its pins
arrive at the level of the registers and no leaf carries their load. A further try (cts4) ran ``repair_clock_tree``
after the memories were joined. It narrowed clk_qtr but widened clk_sym and the largest crossing spread, so it was
not kept.

.. list-table::
   :header-rows: 1

   * - Run (func_SS, arrivals in ps)
     - clk_sym skew
     - clk_qtr skew
     - Widest crossing spread
     - Memory pins from the clk_qtr mean
   * - cts2, pins on the nearest leaf
     - 5.1
     - 70.4
     - 70.6
     - not reported
   * - cts3, a buffer for each memory
     - 5.1
     - 34.4
     - 34.6
     - +5.5 to +27.6
   * - cts4, cts3 and ``repair_clock_tree``
     - 14.3
     - 28.5
     - 36.7
     - not reported

The crossing spread is the largest distance between any register of one clock and any register of the other, so it
bounds every launch and capture pair between clk_sym, clk_half and clk_qtr. The statistics memories still sit 20 to
28 ps after the clk_qtr mean at SS, because their buffers hang on leaf feeds 10 to 25 um away. That is within the
80 ps target and was left.
