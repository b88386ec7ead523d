Integration notes
=================

``pdnp`` is delivered as a hard macro of 176.04 by 135.81 um with its GDS, LEF, a Liberty view for each corner, the
scan-inserted netlist, its SPEF and standalone constraints of both modes (Hand-off folder below). The figures on this
page come from the final database of the clean-checkout run clean2 (runs/clean2.rst) and the reports that ``make
handoff`` wrote from it. Paths through the memories rest on their typical-only timing views, so their figures are
estimates.

Pins
----

Every signal pin is a 0.024 um wide pin on a routing track at the die edge. The SoC routes to them on the same layer
from outside the block. The write bus keeps to the middle third of the width, ``wr_in`` in the middle third of the
north edge and ``wr_out`` in the middle third of the south edge, and ``wr_in[i]`` and ``wr_out[i]`` share their x
position, so the bus runs straight through the block from north to south. ``clk_wr`` and ``rst_wr_n`` lie on the north
edge just west of the bus.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position (um along the edge)
   * - west
     - M4
     - ``clk_ring``, ``ring_in_data``, ``ring_in_valid``, ``ring_node_id``, ``ring_out_data``, ``ring_out_valid``,
       ``rst_ring_n``
     - 46.2 to 48.4
   * - west
     - M4
     - ``clk_sym``, ``rst_sym_n``
     - 67.9, 70.7
   * - west
     - M4
     - ``smp_data``, ``smp_valid``
     - 78.8 to 80.0
   * - west
     - M4
     - ``scan_en``, ``scan_out``, ``scan_in``
     - 111.4 to 133.1
   * - east
     - M4
     - ``llr_data``, ``llr_hard``, ``llr_valid``
     - 77.7 to 81.4
   * - north
     - M5
     - ``rst_wr_n``, ``clk_wr``
     - 55.6, 56.7
   * - north
     - M7
     - ``wr_in[0]`` to ``wr_in[143]``
     - 58.9 to 117.1
   * - south
     - M7
     - ``wr_out[0]`` to ``wr_out[143]``
     - 58.9 to 117.1
   * - top
     - M9
     - ``VDD`` and ``VSS``, 16 straps each, 1.6 um wide at a pitch of 10.8 um, north to south
     - 7.5 to 171.1

Keep-outs and routing over the block
------------------------------------

The LEF obstructs M1 to M9 over the whole block outside the pins, and the SoC routes no signal over it. M8 carries
the block's own mesh and M9 its supply pins, so the SoC's grid joins the block on M9 only, over the full length of
the straps, and puts nothing else on M8 or M9 above the block. Two copies placed side by side, with the ring chained
from one to the other and every other pin brought to the parent's edge, route with no violation (the project's
hand-off check, ``make check-abstract``).

Supply and IR drop
------------------

The block's static drop at the workload's activity is 0.48% at SS (the sign-off, 29.5 mW) and 0.25% at FF (the
project's check, 36 mW), fed at the M9 straps. Both powers average the whole workload run, which is mostly
configuration and ring read-back with every clock running: it streams for about 4,030 of its 120,700 clk_sym cycles.
While streaming, release 1.1 draws 42.07 mW at SS (run pr_measure_window, ``make pr-measure-window``,
``runs/power_recovery1.rst``), and the drop at that power has not been computed.
The specification allows 3% per rail in all, and the drops of the levels
add, so the SoC's grid may drop about 2.5% up to the M9 straps. Without activity, at every net's default activity,
the block drops 2.84% at FF, which is the figure to use if the SoC budgets for a worst case rather than the workload.

Clocks
------

clk_sym, clk_wr and clk_ring enter the block as ports. clk_half and clk_qtr are made inside it by the divider's clock
gates and never leave it. clk_wr and clk_ring are asynchronous to clk_sym and to each other. Insertion delay is the
latest clock arrival at a register or memory, counted from the port, without derates:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion SS
     - Insertion FF
     - Skew SS
     - Mean arrival at the port registers SS
   * - clk_sym
     - 228.3 ps
     - 139.3 ps
     - 9.5 ps
     - 225.3 ps (samples), 221.3 ps (LLRs)
   * - clk_half
     - 223.3 ps
     - 134.6 ps
     - 4.5 ps
     - none
   * - clk_qtr
     - 247.2 ps
     - 147.4 ps
     - 33.0 ps
     - none
   * - clk_wr
     - 135.7 ps
     - 84.5 ps
     - 3.1 ps
     - 133.8 ps (``wr_in``), 134.9 ps (``wr_out``)
   * - clk_ring
     - 133.8 ps
     - 82.4 ps
     - 5.1 ps
     - 133.1 ps (ring inputs), 133.5 ps (ring outputs)

The SoC balances its own registers at the block's ports to these arrivals. The constraints count each port budget from
the mean clock arrival at the block's port registers, so a budget is the time the SoC has outside the block.

Boundary timing
---------------

The port budgets of the specification are the input and output delays of the constraints. The block's own share of
each path ends at its port register, and the slack below is what the block leaves over after the SoC has used its
whole budget (functional mode; hold with a minimum delay of 0 outside).

.. list-table::
   :header-rows: 1

   * - Interface
     - SoC budget
     - Setup slack SS
     - Setup slack FF
     - Hold slack FF
   * - samples in (clk_sym)
     - 450 ps
     - 301 ps
     - 409 ps
     - 26 ps
   * - LLRs out (clk_sym)
     - 500 ps
     - 292 ps
     - 378 ps
     - 40 ps
   * - ``wr_in`` (clk_wr)
     - 900 ps
     - 863 ps
     - 951 ps
     - 15 ps
   * - ``wr_out`` (clk_wr)
     - 1,000 ps
     - 695 ps
     - 830 ps
     - 64 ps
   * - ring in (clk_ring)
     - 5 ns
     - 4,406 ps
     - 4,560 ps
     - 17 ps
   * - ring out (clk_ring)
     - 5 ns
     - 4,504 ps
     - 4,605 ps
     - 46 ps

Resets
------

Each reset is asynchronous at the pin and enters its own two-flop synchronizer, so the SoC may assert and release it
at any time. The three resets are independent and may come in any order. Each must stay low for its minimum length:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_sym_n``
     - 40 clk_sym cycles
     - detector, bank, LMS, statistics unit, loader, register file and divider phase
   * - ``rst_wr_n``
     - 4 clk_wr cycles
     - the two pass-through stages
   * - ``rst_ring_n``
     - 4 clk_ring cycles
     - the ring node and its forwarding line

After ``rst_sym_n`` is released the block accepts the first pair 2 to 5 clk_sym cycles later, at the first edge of
divider phase 0 (interface specification, Resets). The SoC should hold ``smp_valid`` low while ``rst_sym_n`` is low,
because no pair sampled then reaches the LLR port. ``reports/reset_release.txt`` shows the divider phase at each
release in the simulation of the delivered netlist.

Ring chain of two copies
------------------------

Each copy needs its own ``ring_node_id``, tied to a constant at the SoC level, for example 1 and 2. On a dual-actuator
drive ``ring_out_*`` of the first copy drives ``ring_in_*`` of the second, and each copy adds 12 clk_ring cycles to
the ring's latency, so a frame passes both in 24 cycles. A frame for the second copy passes the first unchanged. A
ring master retries a request that came back with status 0x02 and treats 0x03 as a request that the read path could
not answer while in reset.

Write pass-through
------------------

``wr_in`` is captured on clk_wr at the north edge and leaves on ``wr_out`` at the south edge exactly two clk_wr cycles
later. Stage one sits along the north edge and stage two just north of the memory row, so the bus crosses the block
once between them with a full clk_wr period for the trip. ``wr_out`` is 0 from the second clk_wr edge after
``rst_wr_n`` falls until two cycles after its release.

Scan
----

The block has 16 chains of scan flops that shift on the rising edge with ``scan_en`` high. Chains 0 to 13 (411 to 413
flops each) shift on clk_sym, chain 14 (290 flops) on clk_wr and chain 15 (298 flops) on clk_ring, 6,362 flops in
all. A scan flop passes its bit on inverted, so a chain with an odd count of inversions gives its bits inverted at
``scan_out``, and ``reports/scan_chains.txt`` gives each chain's inversions, length and ports. In shift mode the SoC holds every functional input steady and runs all three clock ports at 100 MHz or less;
``pdnp_shift.sdc`` gives the scan ports 2 ns in and out. In functional mode the tester holds ``scan_en`` and every
``scan_in`` low.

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

The constraints are written by the layout tool from the database, so they hold every clock, budget and exception
of ``constraints/pdnp_func.sdc`` and ``constraints/pdnp_shift.sdc`` but not the comments that give each exception
its reason, and the port drivers name the BUFx2_ASAP7_75t_R cell of the SS library. The timing views were written
without those drivers, so a parent that times the block from ``pdnp_SS.lib`` and ``pdnp_FF.lib`` should drop the
set_driving_cell lines when it uses the constraints for budgeting. The LEF is the layout tool's abstract with each
pin shape cut out of the obstruction of its layer.

Release 1.1
-----------

Release 1.1 is the 1.0 block with the register LLR_LIMIT (0x0006, RW, 4:0, reset 31 with the read path), which limits
the magnitude of every LLR, and ID version 2. At the reset value the LLR port is the same as in release 1.0, so a
decoder that never writes the register sees no change. The ring protocol, the ports and their budgets, the latency of
22 cycles and the throughput are unchanged.

The block was changed by an ECO on the routed 1.0 layout, so the outline, every pin, the power grid and the clock
tree stay as delivered in 1.0, and the hand-off check compares the 1.1 LEF with the 1.0 LEF (0 pins moved). The SoC
replaces every file of the hand-off folder, which ``make eco-handoff`` writes to ``build/eco/llr_limit/flow/handoff``
with the same names and reports. The changes it sees in the views are:

.. list-table::
   :header-rows: 1

   * - View
     - Change from 1.0
   * - ``pdnp.gds``, ``pdnp.v``, ``pdnp.spef``
     - 540 gates and 5 scan flops (``u_llr_limit``) added, 313 gates removed; no cell of 1.0 moved
   * - ``pdnp.lef``
     - none in pins, outline or power pins
   * - ``pdnp_SS.lib``, ``pdnp_FF.lib``
     - written anew from the 1.1 database; the hand-off check finds no arc more than 0.82 ps (SS) and 0.41 ps (FF)
       from the routed 1.1 block. Against the 1.0 views (``make eco-view-changes``, ``runs/clean4.rst``) no arc is
       added, lost or related to another clock. The wr_out clock-to-output arcs moved by +9.5 to -8.2 ps at SS and
       +3.8 to -3.3 ps at FF, from coupling to wires that the ECO rerouted beside their unchanged wires; the
       ring_node_id checks by at most 1.3 ps and the llr_data arcs by at most 0.7 ps; every other arc by 0.5 ps
       or less
   * - ``reports/scan_chains.txt``
     - chain 0 holds 416 flops (411 in 1.0), clk_qtr 53; 6,367 scan flops in all
   * - ``reports/crossings_SS.txt``
     - 8,456 launch and capture pairs, worst 17.6 ps, from the new clk_qtr to clk_sym pairs of the limit

A parent that timed release 1.0 should time release 1.1 again with the new views, above all the hold of the wr_out
loads at FF, whose early arcs are up to 3.3 ps shorter on some bits.

Release 1.2
-----------

Release 1.2 is the 1.1 block with less power and the same function, ports, pins, outline, placement, latency and ID
(version 2). Each coefficient memory's clock now passes a clock gate of its own, enabled by the memory's chip enable,
so the memories are clocked only in the cycles in which they are accessed (``doc/spec.rst``, Coefficient memory
clocks). 15,228 cells outside the clock tree and off the port paths moved one threshold up, SLVT to LVT or LVT to
RVT, in their own footprints.

Power at SS, from the sign-off's power check, is:

.. list-table::
   :header-rows: 1

   * - Activity
     - Release 1.1
     - Release 1.2
   * - Streaming window of the workload run (5,270 to 9,270 ns, 4,000 clk_sym cycles)
     - 42.07 mW, leakage 1.63 mW (run pr_measure_window)
     - 39.33 mW, leakage 1.28 mW (run pr_record)
   * - Whole workload run (120,708 clk_sym cycles, mostly configuration and ring read-back)
     - 29.53 mW, leakage 1.85 mW (run pr_measure_whole)
     - 27.22 mW, leakage 1.41 mW (run pr_measure_final_whole)

The SoC should budget the streaming figure for the detector while it reads. Both rest on the typical-only memory
views and the memories' stated figures, so they are estimates.

The block was changed by an ECO on the routed 1.1 layout. No cell of 1.1 moved, the two memory clock buffers were
replaced by the gates, and the gates, their two enable cells and eleven nets were added or routed again, so the LEF
is unchanged from 1.1 (0 pins moved). ``make pr-handoff`` writes the hand-off folder to
``build/eco/power_recovery/flow/handoff``. The changes seen in the views are:

.. list-table::
   :header-rows: 1

   * - View
     - Change from 1.1
   * - ``pdnp.gds``, ``pdnp.v``, ``pdnp.spef``
     - two ICGx8DC_ASAP7_75t_SL gates and two AO21 enables added, two BUFx12f removed, 15,228 cells of another
       threshold; no cell moved
   * - ``pdnp.lef``
     - none in pins, outline or power pins
   * - ``pdnp_SS.lib``, ``pdnp_FF.lib``
     - written anew from the 1.2 database. Against the 1.1 views (``make pr-view-changes``, tolerance 2.0 ps at every
       point of the 1.1 tables) no arc is added, lost or related to another clock, and none moved beyond the
       tolerance. The largest changes are scan_out[12] clock-to-output, 1.3 ps earlier at SS, and wr_out[14],
       1.8 ps later at SS and 0.8 ps at FF. The scan_out[12] arc follows the clock arrival at the chain's last
       flop, five of whose 46 neighbours on the same clk_sym leaf moved from SLVT to LVT and so changed their clock pin
       load. The cells and wires of the wr_out[14] path are unchanged, but its 43 um wire from the flop to the output
       runs beside the chip enables' input nets, which were routed again for the new enable cells
   * - ``pdnp_func.sdc``, ``pdnp_shift.sdc``
     - the constraints of 1.1, written from the 1.2 database; the memory pins are timed on clk_qtr through the gates
   * - ``reports/crossings_SS.txt``
     - the same 8,456 pairs, worst 17.7 ps (17.6 ps in 1.1)

A parent that timed release 1.1 should time release 1.2 again with the new views. The early arcs moved by at most
1.3 ps, on scan_out[12] at SS, so hold at the parent's ports changes by no more than that.

Release 1.3: the 1.1 GHz speed grade
------------------------------------

Release 1.3 is the block of release 1.2 (same RTL, function, ports, registers, latency and ID version 2), laid out
again from synthesis for clk_sym at 0.908 ns (1.101 GHz, 2.2 Gb/s), with clk_half at 1.816 ns and clk_qtr at
3.632 ns from the same divider. clk_wr, clk_ring and scan shift are unchanged. It is not signed off: the locked
bench's run ``test=limit`` of release 1.1 fails at 0.908 ns for a reason of the bench's own timing, and so coverage
and mutants cannot run at the grade's period (``doc/releases.rst``, section Release 1.3). Every layout target is met.
Release 1.3.1 signs the same layout off with the grade's own bench, whose in-flight case of that run is longer
(``doc/releases.rst``, section Release 1.3.1; runs clean9 and release9): the hand-off folder, views and figures below
are the same. The figures
below are those of runs clean8 and clean8b (``runs/clean8.rst``) unless another run is named.

``make sg-handoff`` writes the hand-off folder to ``build/speed_grade/build/flow/handoff``, with the same files as
the block's (GDS, LEF, Liberty at SS and FF, netlist, SPEF, standalone constraints of both modes, the timing,
interface, clock, crossing, reset and scan reports and the manifest).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - Die
     - 176.040 x 135.810 um (23,908 um2)
     - 179.604 x 138.780 um (24,925 um2): a 1.3:1 core at 52% starting utilization of the grade's own netlist
   * - Signal pins
     - 377, on M4 and M5 at the west, east and north edges, the pass-through bus on M7 north and south
     - the same 377 pins on the same edges, layers and in the same order along each edge (``make
       sg-check-pin-order``), at positions scaled to the larger die by the pin placer's own slots. The LLR pins span
       63.3 to 68.5 um of the east edge, the sample pins and the scan and ring pins keep their shares of the west edge
   * - Supply
     - M9 straps at 10.8 um, M5 at 2.16 um, M6 at 5.4 um
     - M9 straps at 10.8 um as before; inside, M5 straps at 1.62 um and M6 at 2.7 um
   * - Power at SS over the streaming window
     - 39.33 mW (5,270 to 9,270 ns at 1.0 ns), leakage 1.28 mW
     - 45.65 mW (5,266 to 8,898 ns at 0.908 ns), leakage 1.74 mW; goal 46.0 mW
   * - Power at SS over the whole workload run
     - 27.22 mW, leakage 1.41 mW (run pr_measure_final_whole2)
     - 29.88 mW, leakage 2.00 mW (run sg_measure_whole, ``make sg-measure-whole``)
   * - Samples in, setup and hold at SS (budget 450 ps)
     - +301.2 ps, +69.1 ps
     - +193.5 ps, +94.2 ps
   * - LLRs out, setup and hold at SS (budget 500 ps)
     - +291.8 ps, +82.8 ps
     - +197.2 ps, +71.6 ps
   * - Pass-through in and out, setup at SS
     - +862.9 ps, +693.5 ps
     - +850.0 ps, +681.1 ps

The SoC should budget the streaming figure for the detector while it reads at 2.2 Gb/s. The power and the memory paths
rest on the memories' typical-only views and stated figures, so they are estimates.

The timing views are written anew from the grade's database, one corner a session, from constraints without a driving
cell, and define clk_sym at 908 ps with the divided clocks as its generated clocks. They hold the same 2,158 arcs as
those of 1.2, and the hand-off check finds each within 0.84 ps (SS) and 0.45 ps (FF) of the block as routed.

Release 1.3.1 compares them with 1.2's arc by arc (``make sg-view-changes``, ``build/speed_grade/view_changes.txt``,
run clean9): no arc is lost or added and every arc keeps its related clock, at SS and at FF. Their tables span other
slews and loads (the grade's output tables run from 0.39 to 92.16 fF, for example), so they are compared by
interpolation: at every point of either table that lies inside the other's axes, the value is read from the other
table bilinearly, as a timer reads it (126,711 points at SS and 131,229 at FF; 18,480 and 19,191 points outside the
other table's axes are left out). Those points lie at most 3.8 ps or fF beyond the other table's axes, at the ends
of the slew and load axes; compared by linear extrapolation of the other table (``make sg-view-extrapolated``, run
sg_view_extrapolated), two arcs move there by more than 2 ps beyond their largest change over the common points,
``scan_out[0]`` fall at SS at 0.125 fF (-74.6 and -69.4 ps, against -68.4 and +64.4 ps), and none at FF. Every
arc's change is also read at one operating point, a 20 ps transition at the clock or related pin and at the
constrained pin, and the constraints' output load of 4 fF:

.. list-table::
   :header-rows: 1

   * - Arcs (ports)
     - At 20 ps and 4 fF, SS
     - At 20 ps and 4 fF, FF
     - Largest over the common points, SS / FF
   * - LLR outputs, clock to output (llr_data, llr_hard, llr_valid)
     - -33.2 to +13.7 ps
     - -17.3 to -0.9 ps
     - +87.7 to +168.8 / +30.9 to +53.3 ps, at 92 fF
   * - LLR outputs, transition
     - +11.5 to +16.7 ps
     - +4.3 to +6.1 ps
     - up to +378 / +140 ps, at 92 fF
   * - Pass-through outputs, clock to output (wr_out)
     - -30.4 to +43.8 ps
     - -10.7 to +16.8 ps
     - up to +199 / +71 ps, at 92 fF
   * - Ring outputs, clock to output (ring_out_data, ring_out_valid)
     - -6.8 to +85.6 ps
     - -4.7 to +33.9 ps
     - up to +236 / +89 ps, at 92 fF
   * - Scan outputs, clock to output
     - -69.7 to +98.6 ps
     - -28.9 to +42.4 ps
     - up to +249 / +93 ps; transition up to +445 / +222 ps at 92 fF
   * - Sample inputs, setup / hold (smp_data, smp_valid)
     - +12.5 to +42.9 / -39.4 to -12.4 ps
     - +1.9 to +14.3 / -11.4 to -0.1 ps
     - SS +12.8 to +43.2 / -39.8 to -12.8 ps; FF -9.3 to +14.9 / -12.0 to +10.1 ps
   * - Pass-through inputs, setup / hold (wr_in)
     - -27.3 to +45.4 / -40.5 to +23.9 ps
     - -11.8 to +18.5 / -17.0 to +9.7 ps
     - up to +94.2 / -83.8 ps at SS
   * - Ring inputs, setup / hold (ring_in_data, ring_in_valid)
     - -49.2 to +8.4 / -8.2 to +45.9 ps
     - -21.9 to +6.8 / -7.3 to +22.1 ps
     - SS -49.3 to +26.1 / -22.3 to +45.9 ps; FF -24.1 to +15.9 / -12.4 to +24.5 ps
   * - ring_node_id, setup / hold
     - +20.3 to +64.7 / -76.5 to -14.9 ps
     - +9.1 to +30.8 / -30.6 to -7.7 ps
     - up to +102.0 / -110.6 ps at SS
   * - Reset ports, recovery (setup)
     - +12.4 to +30.3 ps
     - +1.8 to +16.6 ps
     - up to +67.8 / +31.4 ps

A positive change is a later output or a larger setup or hold requirement. At the constraints' 4 fF the outputs
move by tens of picoseconds, within the port budgets that the grade meets (``doc/releases.rst``, Release 1.3).
The largest changes
lie at the tables' highest loads: the grade's 184 output ports are driven by BUFx2_ASAP7_75t_R cells, where 1.0 to
1.2 have BUFx3_ASAP7_75t_SL (placed and sized by the same flow at each period), so an output loaded well beyond
4 fF switches slower than 1.2's: at 92 fF its transition is up to 445 ps longer at SS. A parent that loads the
grade's outputs beyond the constraints' 4 fF must time them with the new views; for hold at the parent, the early
arcs at FF come up to 16 ps earlier on the LLR outputs and up to 26 ps earlier on the scan outputs, and the ring
inputs need up to 22 ps more hold. A parent moving from 1.2 to 1.3 times the block again with the new views and the
new outline, and keeps the pins' order.

Release 1.4: the dual-actuator derivative
-----------------------------------------

``pdnp_dual`` is the block of release 1.2 (same RTL, function, ports, registers, latency and ID version 2) at
clk_sym 1.0 ns, laid out again from synthesis in a 2:1 outline for a column of two detectors, with 66 islands of
spare cells for metal-only ECOs. The figures below are those of run dual2 (``runs/dual1.rst``), the final database
``build/dual/build/flow/11_final`` and the reports that ``make dual-handoff`` wrote from it into
``build/dual/build/flow/handoff``, with the same files as the block's hand-off folder. Run clean11, ``make signoff``
from a clean clone of commit 4c584ed, release 1.4, built the same layout again and found the same figures
(``runs/clean11.rst``); the hand-off of release 1.4 is that run's folder.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.4
   * - Die
     - 176.040 x 135.810 um (23,908 um2)
     - 219.726 x 110.970 um (24,383 um2): a 2:1 core at 52% starting utilization of its own netlist with the spares
   * - Signal pins
     - 377, on M4 and M5 at the west, east and north edges, the pass-through bus on M7 north and south
     - the same 377 pins on the same edges and layers; wr_in and wr_out from 73.5 to 146.3 um, each ``wr_out[i]``
       at the x of ``wr_in[i]``; clk_wr and rst_wr_n at 71.2 and 70.2 um of the north edge; the ring pins from
       46.2 to 48.4 um, clk_sym at 55.5 um, rst_sym_n at 58.9 um, the samples from 64.4 to 65.6 um and scan from
       91.0 to 108.7 um of the west edge; the LLR pins from 44.5 to 45.8 um of the east edge
   * - Supply
     - M9 straps at 10.8 um, M5 at 2.16 um, M6 at 5.4 um
     - M9 straps at 10.8 um (20 pin shapes a net); inside, M5 straps at 1.62 um and M6 at 2.7 um
   * - Power at SS over the streaming window
     - 39.33 mW, leakage 1.28 mW
     - 39.19 mW, leakage 1.25 mW (goals 40.0 and 1.35 mW)
   * - Samples in, setup and hold at SS (budget 450 ps)
     - +301.2 ps, +69.1 ps
     - +285.2 ps, +78.8 ps
   * - LLRs out, setup and hold at SS (budget 500 ps)
     - +291.8 ps, +82.8 ps
     - +278.1 ps, +107.1 ps
   * - Pass-through in and out, setup at SS
     - +862.9 ps, +693.5 ps
     - +851.0 ps, +604.9 ps against an output delay of 1.1 ns
   * - Pass-through in and out, hold at FF
     - +14.9 ps, +63.8 ps
     - +14.8 ps, +47.3 ps

Stacked pair
~~~~~~~~~~~~

Two copies stand in one column, the upper copy's south edge 10 um above the lower copy's north edge, with both
origins on the 0.192 um step of the M4 to M7 tracks (10.18 um in ``make dual-pair``, since the block is 110.97 um
high). ``wr_out[i]`` of the upper copy drives ``wr_in[i]`` of the lower one straight across the channel on M7. clk_wr
and rst_wr_n reach the lower copy's north pins through the channel, and each copy gets its own ``ring_node_id``.

The bus from the upper copy's stage two to the lower copy's stage one is one clk_wr path of 2.0 ns. The block is
constrained with 0.9 ns of input delay at wr_in and 1.1 ns of output delay at wr_out, so the two copies together use
at most 1.94 ns less 60 ps, and 60 ps are left for the channel's wires and the clk_wr offset between the two copies'
pins. The upper copy's clk_wr pin may therefore be later than the lower copy's by at most 60 ps less the channel's
wire delay (0.2 ps at SS on the routed pair). For hold, the lower copy's clk_wr pin may be later than the upper's by
at most 57 ps: the upper copy's fastest clk_wr to wr_out time at FF (134.1 ps in ``pdnp_FF.lib``, at its smallest
slew and load), less the largest hold requirement of wr_in there (69.3 ps) and the 8 ps of hold uncertainty. Note
that the bound is the clock-to-output time less the hold requirement, not the clock-to-output time alone, because
the block's port budgets count from the mean clock arrival at its registers.

``make dual-pair`` routes the pair with no violation and times the bus with both copies' views and the channel's
extracted wires (run dual2): setup +1,529.9 ps at SS and +1,715.7 ps at FF, hold +236.6 ps at SS and +131.3 ps at
FF, with the parent's clk_wr reaching the lower copy's pin 43.6 ps (SS) and 44.5 ps (FF) before the upper copy's.

The static drop adds across the block and the SoC's feed of its M9 pins. The block takes 2% of the 3% (12.6 mV at
0.63 V) and measures 0.32% (2.0 mV) at SS at the window's power in the sign-off, and 0.18% (VDD) and 0.20% (VSS) at FF
with the workload's activity and 1.91% vectorless in the own check. The SoC keeps its feed to 1% (6.3 mV): at the
window's 39.19 mW each copy draws 62.2 mA at 0.63 V, so a feed shared by both copies (124.4 mA) may have at most
50.6 milliohm and one for each copy at most 101 milliohm. Over the whole workload run a copy draws 27.13 mW at SS
(run dual_measure_whole, ``make dual-measure-whole``), 43.1 mA; the window's figure is the one to design the feed
to.

Spare cells
~~~~~~~~~~~

The layout carries 66 islands of spare cells (``doc/spec.rst``, Spare cells), named ``spare_cCC_rR_KIND``, every
register within 18.8 um of one. Their inputs are tied within the island, their outputs are unloaded and their flops
are clocked by nothing and on no chain. A metal-only ECO can rewire them, and an ECO that needs a new clock gate, a
threshold or drive change or a moved cell needs the base layers.

Release 1.5: the repair
-----------------------

``pdnp_repair`` is the block of release 1.2 with three faults of its RTL repaired (``doc/releases.rst``, Release
1.5): a ring request is answered with its true status when short frames share the forwarding line, every record of
the LMS engine takes one value of LMS_STEP, and no LLR leaves above its max-log value. The ports, registers, reset
values, latency of 22 cycles, throughput and ID (version 2) are those of 1.2, and the LLR magnitudes follow the end
term of the specification (``doc/spec.rst``, Release). It is laid out again from synthesis in 1.2's die with every
signal pin at its 1.2 site, so it takes 1.2's place in the SoC with the same LEF pins, outline and M9 supply straps;
every other file of the hand-off folder is new and must replace 1.2's. The figures are those of run repair1
(``runs/repair1.rst``), the final database ``build/repair/build/flow/11_final`` and the reports that
``make repair-handoff`` wrote from it into ``build/repair/build/flow/handoff``, with the same files as the block's
hand-off folder.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.5
   * - Die and signal pins
     - 176.040 x 135.810 um (23,908 um2), 377 pins
     - the same die, and the same 377 pins on the same layers, shapes and sites (``make repair-check-pin-sites``)
   * - Supply
     - M9 straps at 10.8 um, M5 at 2.16 um, M6 at 5.4 um
     - the same grid
   * - Power at SS over the streaming window
     - 39.33 mW, leakage 1.28 mW
     - 39.29 mW, leakage 1.32 mW (goals 40.0 and 1.35 mW)
   * - Samples in, setup and hold at SS (budget 450 ps)
     - +301.2 ps, +69.1 ps
     - +293.5 ps, +82.2 ps
   * - LLRs out, setup and hold at SS (budget 500 ps)
     - +291.8 ps, +82.8 ps
     - +306.1 ps, +86.9 ps
   * - Pass-through in and out, setup at SS
     - +862.9 ps, +693.5 ps
     - +851.4 ps, +698.4 ps
   * - Pass-through in and out, hold at FF
     - +14.9 ps, +63.8 ps
     - +13.9 ps, +63.2 ps

The timing views hold the same 2,158 arcs at each corner as 1.2's, none related to another clock
(``make repair-view-changes``, ``build/repair/view_changes.txt``), but the layout is new and the arcs move: at SS the
wr_in setup and hold checks by -49 to +101 ps and -93 to +42 ps, the wr_out clock-to-output arcs by -38 to +19 ps, the
ring and scan arcs by up to about 60 ps, and the sample and LLR arcs by up to 37 ps. A parent that timed release 1.2
times release 1.5 again with the new views, above all the pass-through's hold at FF, where the wr_in checks move by
-45 to +24 ps.

The static drop of the block is 0.49% (3.1 mV) at SS at the window's power in the sign-off, and 0.21% (VDD) and 0.22%
(VSS) at FF with the workload's activity and 2.88% vectorless in the own check, of the 3% per rail that it shares
with the SoC's grid (section Supply and IR drop). At the window's 39.29 mW the block draws 62.4 mA at 0.63 V.

Release 1.6: the ring node after a read path reset
--------------------------------------------------

``pdnp_ring_reset`` is the block of release 1.5 with the ring node's handshake mended (``doc/releases.rst``, Release
1.6): a request whose handshake a read path reset cuts no longer holds the node busy after the reset, and a request from
the third clk_ring edge after the node sees the reset end is executed (``doc/interface.rst``, Read path reset seen from
the ring). The ports, registers, reset values, latency of 22 cycles, throughput, LLRs and ID (version 2) are those of
1.5. It is laid out again from synthesis in the die of 1.2 and 1.5 with every signal pin at its 1.5 site, so it takes
1.5's place with the same LEF pins, outline and M9 supply straps; every other file of the hand-off folder is new and
must replace 1.5's. The figures are those of run ring_reset2 (``runs/ring_reset1.rst``), the final database
``build/ring_reset/build/flow/11_final`` and the reports that ``make ring-reset-handoff`` wrote from it into
``build/ring_reset/build/flow/handoff``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.6
   * - Die and signal pins
     - 176.040 x 135.810 um (23,908 um2), 377 pins
     - the same die, and the same 377 pins on the same layers, shapes and sites (``make ring-reset-check-pin-sites``)
   * - Supply
     - M9 straps at 10.8 um, M5 at 2.16 um, M6 at 5.4 um
     - the same grid
   * - Power at SS over the streaming window
     - 39.29 mW, leakage 1.32 mW
     - 39.44 mW, leakage 1.31 mW (goals 40.0 and 1.35 mW)
   * - Samples in, setup and hold at SS (budget 450 ps)
     - +293.5 ps, +82.2 ps
     - +281.7 ps, +82.7 ps
   * - LLRs out, setup and hold at SS (budget 500 ps)
     - +306.1 ps, +86.9 ps
     - +301.0 ps, +90.2 ps
   * - Pass-through in and out, setup at SS
     - +851.4 ps, +698.4 ps
     - +854.0 ps, +700.1 ps
   * - Pass-through in and out, hold at FF
     - +13.9 ps, +63.2 ps
     - +14.4 ps, +64.4 ps

The timing views hold the same 2,158 arcs at each corner as 1.5's, none related to another clock
(``make ring-reset-view-changes``, ``build/ring_reset/view_changes.txt``), but the layout is new and the arcs move: at
SS the wr_in setup and hold checks by -53 to +54 ps and -49 to +47 ps, the wr_out clock-to-output arcs by -27 to +36
ps, the ring arcs by up to 83 ps, the scan outputs' clock-to-output arcs by -41 to +158 ps, and the sample and LLR
arcs by up to 28 ps. A parent that timed release 1.5 times release 1.6 again with the new views, above all
the pass-through's hold at FF, where the wr_in checks move by -27 to +24 ps.

The static drop of the block is 0.49% (3.1 mV) at SS at the window's power in the sign-off, and 0.21% (VDD) and 0.20%
(VSS) at FF with the workload's activity and 2.52% vectorless in the own check, of the 3% per rail that it shares
with the SoC's grid (section Supply and IR drop). At the window's 39.44 mW the block draws 62.6 mA at 0.63 V.
