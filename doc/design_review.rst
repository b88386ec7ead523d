Design review
=============

The plan was read against the requirements by reviewers who had no part in it, with concrete cases worked through it
step by step. Each row is a fault that was shown with a failing case, the fix that the specification carries, and the
test or run that covers it.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a three-tap target, the oldest noise term of the first sample needs the bit before the state, which the
       ACS decides four cycles after the branch metrics need it, so the one-cycle recursion cannot close.
     - high
     - Two-tap target: target memory one and predictor order two give eight states, and every bit that a noise term
       or a condition needs belongs to the branch.
     - bench runs workload, gaps, samecond, lowsnr and lowivar against the model; sign-off setup slack of the routed
       block, +16.7 ps at SS (runs/full3.rst)
   * - R2
     - A detector that holds on invalid cycles keeps a pair waiting for later samples: a 10-cycle gap gives 32 cycles
       of latency, and the last pairs of a sector wait for the next sector.
     - high
     - Release by age: every valid pair leaves 22 cycles after it entered, read at the depth reached by then.
     - bench run gaps (latency of every pair, short-window LLRs against the model)
   * - R3
     - Coefficients per condition and sample phase need 576 bits a set at 12 conditions, so 80 sets do not fit the two
       256x64 memories.
     - high
     - One set per condition for both samples, 32 bits a condition, three words of each memory a set, 240 words for
       80 sets. A map entry naming a missing condition is refused.
     - synthesis at 4, 8 and 12 conditions (runs/sizes.rst); bench runs headswitch, ring (refused map entry),
       samecond
   * - R4
     - Without a log-variance term a high-variance condition is favoured by ln(var_max/var_min), so the LLRs are not
       max-log.
     - medium
     - The bank derives the log-variance term from the inverse variance when it loads the active copy.
     - bench runs workload and samecond against the model
   * - R5
     - LMS and statistics picked samples by clock phase, so with a pair every third cycle clk_half took one held pair
       twice and the statistics counted held samples again.
     - medium
     - Valid flags travel with records. LMS takes the newest record not taken before, and statistics memory j counts
       only a record registered in phase j.
     - bench run gaps (coefficients and statistics against the model)
   * - R6
     - Holding the divider at zero in reset either stops the divided clocks, so their domains are never reset, or
       runs them at 1 GHz on paths timed for 2 and 4 ns. Separate synchronizers let the domains leave reset apart.
     - high
     - The counter is cleared in the first cycle of reset and counts on. One synchronizer on clk_sym resets the three
       domains, which leave reset together at a phase-0 edge.
     - bench run resets (minimum length, first pair after release); reset simulation of the netlists, which shows
       release at phase 0 and no divided edge off phase (``make check-reset``)
   * - R7
     - In shift the divider gates' test enable is high and the flow's timer passes no edge through them, so hold at
       the joins of clk_sym and clk_qtr segments is never repaired (about 43 ps short at FF).
     - medium
     - Each domain is one contiguous segment of a chain, and the shift constraints put a generated clock of ratio one
       on each divider gate's output.
     - sign-off hold slack in shift mode at FF, +11.5 ps (runs/clean2.rst); scan shift simulation of all 16 chains
       (``make check-scan``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The three newest bits of a state agree on every path merging into it, so the last bits before a gap or a sector
       end keep the initial reliability and leave at full scale even when wrong.
     - high
     - At release each LLR is also limited by a term for every other end state: its metric difference to the best
       state where its survivor holds the opposite bit, and that difference plus its reliability of the bit where its
       survivor agrees, which covers the disagreeing paths that lost an add-compare-select step into it (release 1.5;
       releases 1.0 to 1.4 take the survivors' term alone).
     - model self-check against a brute-force max-log value on short bursts after gaps (``test_end_term_max_log``);
       bench runs gaps (with the case bursts), lowsnr and lowivar against the model
   * - S2
     - A statistics read during accumulation waited in the register file, so the stop command that would end it was
       refused for good, and a request reported busy executed later and again on retry.
     - high
     - The register file acknowledges every request at the fifth clk_qtr edge after it, done or refused, and never
       executes a refused request later.
     - bench run ring (statistics read during accumulation, retry)
   * - S3
     - Two copies of the block on one ring answered the same node number.
     - medium
     - Static input ``ring_node_id``, tied off by the SoC for each copy and compared with the header.
     - bench run ring (frames for another node pass unchanged)
   * - S4
     - A short ``rst_sym_n`` pulse cleared the acknowledge before the ring side saw it, so the held request ran again
       after reset.
     - high
     - After reset the register file accepts no request until it has seen the request line low. The ring node answers
       0x03 when the answer is not back in time.
     - bench run resets (``rst_sym_n`` at each cycle of a handshake)
   * - S5
     - A ring reset cleared the held address and data while the register file was capturing them.
     - high
     - Held fields have no reset and load only for a new request, and the node makes no request until the old
       acknowledge has fallen.
     - bench run resets (``rst_ring_n`` at each cycle of a handshake)
   * - S6
     - After a ring reset in mid-frame the node counted frames from a data byte and stayed out of step.
     - medium
     - Frames are separated by a low cycle of ``ring_in_valid``, a node starts a frame only after one, and short frames
       are discarded.
     - bench runs ring (short frame) and resets (``rst_ring_n`` in mid-frame)

Review of release 1.1
---------------------

The LLR limit of release 1.1 is a functional ECO on the routed 1.0 layout. Its plan was reviewed in the same way
before any script was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Hold and setup were repaired after the last incremental route. A new flop stitched beside an existing one makes
       a scan join straight from QN to SI, the worst hold class at FF in 1.0, so a hold buffer would be added after
       the last route and never legalized or routed.
     - high
     - The repair stage works on extracted wires, legalizes its cells, takes up the wires of every touched net and
       routes them again. The final stage then fills, extracts and times.
     - sign-off routing, placement, LVS and hold at FF on the ECO layout (``runs/eco_llr_limit1.rst``)
   * - E2
     - The limit nets run from the register file in the west column to the LLR registers at the east edge, about
       165 um and 25 to 32 fF. The copied cone has no buffers, and an x1 flop output exceeds the 320 ps slew limit at
       that load at SS.
     - high
     - ``repair_design`` on the new and touched nets before timing repair. It buffered two nets for slew and one for
       capacitance.
     - sign-off electrical check on the ECO layout
   * - E3
     - ``11_final`` holds a filler in every free site, so with every start cell locked the first new gate cannot be
       legalized.
     - medium
     - The insertion stage removes the fillers first and locks the other cells. The final stage fills every free site
       again.
     - the ECO's insertion log; sign-off placement
   * - E4
     - A bound on ``cells_added`` and ``nets_rerouted`` taken from the synthesized cone alone is exceeded by repair
       buffers, scan and clock leaf nets, swept gates and the neighbours that the router moves.
     - medium
     - ``cells_added`` is bounded by cone, new flops and a repair allowance, ``nets_rerouted`` by an estimate that
       counts those nets. ``cells_moved`` stays 0.
     - goals of ``signoff/pdnp_llr_limit.toml`` in its sign-off run
   * - E5
     - A clk_sym copy of the limit beside the soft-output unit keeps the long west-to-east leg on a one-cycle clk_qtr
       to clk_sym path.
     - medium
     - LLR_LIMIT is a clk_qtr register placed beside the LLR output registers, so the long legs are clk_qtr to clk_qtr
       with 4 ns and only a local hop reaches clk_sym.
     - sign-off setup at SS of the new paths; crossing arrival pairs at SS and FF (``make eco-checks``)

Two faults were found while the ECO was built, and are fixed in its scripts. Repair with every start cell merely
excluded from sizing still legalized 101 taps beside its buffers, so the start cells are locked through repair. The
first cone copy reused inner nets of the 1.0 netlist, but the 1.0 repair had rebuffered some of their gates with
inverters, so one reused net carried another signal in the layout and a COEF read returned 0x60 for 0x74 on the final
netlist. The cones are now copied down to register, macro and port outputs, and an equivalence check of the final
netlist against the patched netlist, registers paired, showed the fix.

Review of release 1.2
---------------------

The power recovery of release 1.2 gates the clock of each coefficient memory, as an ECO on the routed 1.1 layout.
The rows below are the faults found in its plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A stock ICGx2 placed behind each memory's own BUFx12f delays the memory clock pin by about 105 ps at SS and
       46 ps at FF. That breaks the clk_qtr skew, the memory to clk_half crossing pairs, and hold on nearly all
       coefficient memory inputs at FF.
     - high
     - The gate replaces the memory's own clock buffer on the same feed net, as an ICGx8DC_ASAP7_75t_SL. The
       arrival at the memory clock pin was estimated on placement parasitics at 234.5 ps (234.9 ps in 1.1) at SS and
       143.6 ps (143.4 ps in 1.1) at FF (``make pr-gate-choice``).
     - the own skew, insertion delay and crossing checks on the 1.2 layout at SS and FF (``make pr-checks``, run
       clean6: clk_qtr skew 32.9 ps, crossings 17.7 and 9.0 ps); sign-off hold slack at FF (+11.4 ps, runs pr_record
       and clean6)
   * - P2
     - In shift the timer passes no edge through a gate whose test enable is held at 1, so the memory clock pins
       would be unclocked.
     - high
     - The timer models the kit's ICG from its enable alone, so a gate passes the clock in shift only if its
       enable is not held constant there. The memory's chip enable is held low in shift by its ``scan_en`` mask, so
       the gate takes the chip enable ahead of that mask (one AO21 on the inputs of the chip enable's AO32 in the
       layout), which is the same in every functional cycle. The memory pins are then timed on clk_qtr through the
       gate in shift with the shift constraints of 1.1, and no generated clock is needed.
     - sign-off constrained and slack checks in shift mode (runs pr_quick2, pr_record and clean6)
   * - P3
     - Power taken over the whole workload run (120,708 clk_sym cycles, of which about 4,032 stream) is mostly that
       of an idle block. Judged that way, gating the statistics memories would save power that never appears while
       samples stream.
     - medium
     - Power and every gating decision are judged over the streaming window of the locked limits. The statistics
       memories stay ungated.
     - sign-off power over the window (39.33 mW, runs pr_record and clean6); run record ``runs/power_recovery1.rst``

Review of release 1.3
---------------------

Release 1.3 implements the function of release 1.2 again from synthesis to GDS with clk_sym at 0.908 ns
(``runs/speed_grade1.rst``). The rows below are the faults found in its plan. "Covered by" names the run or test
that judged each fix on the grade's layout; the figures of the final layout are those of runs clean8 and clean8b
(``runs/clean8.rst``). Row T5 is the fault of the plan that kept release 1.3 from sign-off, fixed by the grade's bench
of release 1.3.1 (``runs/speed_grade2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The plan's baseline left out two classes that fail at the new period: clk_half into clk_sym
       (u_bank/field_q to u_bank/active, 64.6 ps at 1.0 ns, about -24 ps at 0.908 ns) and the LLR cone of 1.1 and
       1.2 (19.2 ps on the 1.1 layout, about -70 ps).
     - high
     - Six classes with their deficits, the LLR cone a class of its own in ``flow/path_classes.tcl``; lever 1 names
       the LLR cone's minimum and the bank's derivation. Synthesized and placed at 0.908 ns from the start, every
       class was positive at the first placement (clk_half into clk_sym +93.2 ps, LLR cone +38.5 ps), so no RTL
       patch and no useful skew were needed.
     - the worst path of each class at placement (run sg_place1) and on the final layout (``make sg-path_classes``,
       run clean8); the own crossing check (``make sg-checks``, run clean8b)
   * - T2
     - The block's clock-tree stage finds no register leaf on a coefficient memory's clock net, which the memory's
       gate drives alone, and stops; left on the stock gate the memory pin would be about 105 ps late at SS.
     - medium
     - ``speed_grade/flow/cts.tcl`` keeps each gate as its memory's clock driver, fed beside the nearest clk_qtr
       leaf, and chooses its cell among twelve by the memory pin's arrival against that leaf's registers at SS and
       FF (``reports/cts_gate_choice.txt``).
     - own skew, insertion and crossing checks at SS and FF and sign-off hold at FF (``make sg-checks``, run clean8b, and the
       grade's sign-off, run clean8)
   * - T3
     - With no power goal the grade could spend the SoC's detector budget unbounded.
     - medium
     - A goal of 46.0 mW over the streaming window at SS; leakage and every group reported against 1.2
       (``make sg-breakdown``).
     - sign-off power and goals (run clean8); ``runs/speed_grade1.rst``
   * - T4
     - At 0.909 ns the bench's 1 ps precision gives a 0.910 ns clock, and the window taken at 0.909 ns starts before
       the pipeline is full.
     - low
     - clk_sym is 0.908 ns, and the window is 5,266 to 8,898 ns. The plan's statement that all bench runs pass at
       0.908 ns holds for the eleven runs of 1.0, not for run ``test=limit`` of the 1.1 bench, which fails there
       (``runs/speed_grade1.rst``; row T5).
     - the grade's bench check and sign-off power over the window (run clean8)
   * - T5
     - The locked bench's run ``test=limit`` (release 1.1) streams 2,552 clk_sym cycles while ten LLR_LIMIT writes
       take a fixed number of 10 ns clk_ring edges; at 0.908 ns the stream ends before write 9 can start ('stream too
       short for LLR_LIMIT write 9'), on the RTL of 1.2 itself, so the locked limits and the locked bench could not
       both be met.
     - high
     - The grade's bench (``speed_grade/bench.patch``, release 1.3.1) lengthens only the in-flight case, to 3,394
       cycles (3,200 pairs, generated again by ``model/gen_cases.py``), derived from the write's ring frame so that
       it fits from 0.900 to 1.000 ns with 22% margin (``doc/spec.rst``, The speed grade's bench). Every check and
       every other run stay as they are.
     - ``make sg-bench-periods`` (run test=limit at every even picosecond from 0.900 to 1.000 ns, four seeds; all
       twelve runs at 0.908 ns and, on the RTL of 1.2, at 1.000 ns) and ``make sg-bench-guard-fail`` (the locked
       length fails on the guard at 0.908 ns), in runs sg131_periods and clean9; the grade's bench, gate-level runs,
       coverage and mutants in its sign-off (runs sg131_record and clean9); ``runs/speed_grade2.rst``

Review of release 1.4
---------------------

Release 1.4 implements the function of release 1.2 again from synthesis to GDS as the dual-actuator derivative
``pdnp_dual``, in a 2:1 outline with spare cells (``runs/dual1.rst``). The rows below are the faults found in its
plan. "Covered by" names the run or test that judged each fix on the derivative's layout. Run clean11, ``make
signoff`` from a clean clone of commit 4c584ed (release 1.4), built that layout again and found every figure named
below from run dual2 again (``runs/clean11.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - In the stacked column, upper stage two to lower stage one is one clk_wr path. At the block's 0.9 ns in and
       1.0 ns out, each block may use 2.0 ns less its delay less 0.06 ns (1.04 and 0.94 ns), 1.98 ns together plus
       the channel, against the 1.94 ns that one path has, so both blocks can pass and the pair fail.
     - high
     - wr_out's output delay is 1.1 ns in the derivative's limits and constraints, leaving 60 ps for the channel's
       wires and the clk_wr offset. Hold rests on each block's 0 ns minimum input delay while the lower block's
       clk_wr is not later than the upper's by more than the upper's clock-to-wr_out time at FF, a bound that the
       integration notes state.
     - the sign-off's port budgets of ``pdnp_dual`` (run dual2: wr_out setup +604.9 ps at SS against 1.1 ns); the pair
       timed at SS and FF in the parent with both blocks' views and the channel's wires (``make dual-pair``, run
       dual2: setup +1,529.9 ps at SS, hold +131.3 ps at FF). The plan's hold bound left out the wr_in hold
       requirement, and the integration notes give 57 ps (``runs/dual1.rst``).
   * - D2
     - The plan sized the block's grid to the whole 3%. At the 40 mW goal each block draws 63.5 mA and the pair
       127 mA through the SoC's feed of the M9 pins, so any feed resistance (50 milliohm adds 6.3 mV, 4.0% in all)
       breaks a limit that the levels share.
     - high
     - The block takes 2% of the 3% in its limits, and the integration notes give the SoC its 1% with each block's
       supply current at the window's power.
     - the sign-off's drop check of ``pdnp_dual`` (run dual2: 0.32% at SS over the window) and the own drop check at FF
       (``make dual-checks``, run dual2: 0.18% and 0.20% with the workload, 1.91% vectorless); integration notes
       (62.2 mA a copy at 39.19 mW)
   * - D3
     - The insertion delay was estimated to the LLR registers 217 um away. A tree's insertion is set by its farthest
       sink, in the east corners about 274 um away, and the crossing pairs tie the three read-path domains together,
       so the estimate was not a safe basis.
     - medium
     - Estimated from the farthest sink at the block's measured rate (about 260 ps clk_sym, 280 ps clk_qtr), and
       judged on a trial tree at placement before any route, with a buffered trunk toward the east third as the
       lever.
     - the trial tree of run dual_cts1 (250.0 ps and 273.3 ps, crossing pairs within 27.6 ps); the own insertion, skew
       and crossing checks at SS and FF on the final layout (``make dual-checks``, run dual2: 231.3 ps and 243.8 ps,
       crossing pairs 12.1 and 14.8 ps)
   * - D4
     - The islands listed a scan flop with reset, which the kit does not have. A register reset to 31 in the manner
       of 1.1 would need a gate in front of D from an island that also gives the ECO its logic, or a non-scan flop
       outside every chain with recovery and removal checks that the constraints lack.
     - medium
     - Each island holds the kit's scan flop with an AND and an OR reserved for its synchronous reset, and ties its
       clock, scan enable and scan input so that a metal change can clock it and stitch it into its own clock's
       chain segment.
     - the own spare-cell check with its bad inputs (``make dual-check-spares``, ``make dual-check-spares-fail``, run
       dual2: 66 islands, every flop's inputs on its island's low tie and on no chain)
   * - D5
     - Threshold recovery raises every cell outside the clock tree where setup allows, and a spare gate has no timed
       path, so each island's LVT gate would become RVT. 1.2's clock gates and threshold swaps change base layers,
       so the claim that the islands cover the cells of both ECOs did not hold.
     - low
     - The spares are marked do-not-touch, and recovery skips them, so no stage resizes, swaps, moves or removes
       them. A metal-only ECO rewires spare cells only; clock gates and threshold changes need base layers and are
       outside it (``doc/spec.rst``, Spare cells).
     - the own spare-cell check on the final layout (each spare's cell and place as inserted, run dual2: 0 changed);
       the recovery stage's log (66 spares skipped)
