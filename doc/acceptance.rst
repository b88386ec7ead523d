Acceptance reports
==================

The specification accepts the block on its section 3 targets at both corners, on two reports, and on the hand-off to
SoC integration. The targets and their results are in the README and, release by release, in ``doc/releases.rst``.
The two reports are made by ``make handoff`` from
the final database and kept in full in the hand-off folder. The tables below are generated from them by ``make
doc-excerpts`` and were last made from the database of the clean-checkout run clean2 (runs/clean2.rst).

Clock arrivals on the synchronous crossings
-------------------------------------------

Every register or memory of clk_sym, clk_half and clk_qtr is followed through its fan-out to each register or memory
of another of these clocks that captures its data, and the late rising arrivals at the two clock pins are compared
without derates. The table gives each crossing and direction with its number of launch and capture pairs and the
largest difference of arrival at each corner. ``reports/crossings_SS.txt`` and ``reports/crossings_FF.txt`` list the
five worst pairs of each direction by name.

.. include:: excerpts/crossings.rst

Divider phase after reset
-------------------------

The functional constraints define clk_half with the clk_sym edges ``{1 2 5}`` and clk_qtr with ``{1 2 9}``, so both
rise with the same clk_sym edge and clk_qtr rises at every second rising edge of clk_half. The divider counter is
cleared synchronously by the read path's reset, and the reset ends at ``E0``, the first edge of phase 0 at or after the
second edge after the release (interface specification, Resets). The four-state simulation of the delivered netlist
releases ``rst_sym_n`` four times, at every divider phase. P is the first clk_sym edge at which the reset is sampled
low and X the first at which it is sampled high again, counted from the start of the simulation. The divided clock
edges count clk_sym rising edges from E0 as edge 1, and edges at 0 and below are those of the divider running through
the reset. At every release the counter is 0 at E0, clk_half rises at every second edge and clk_qtr at every fourth,
both with E0, as the constraints assume.

.. include:: excerpts/reset_release.rst
