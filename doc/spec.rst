Idstein-PDNP specification
==========================

Idstein-PDNP is the pattern-dependent noise-predictive soft detector of the read-channel SoC. It takes two equalized
6-bit samples per clk_sym cycle and delivers two 6-bit max-log LLRs with their hard decisions per cycle, 2 Gb/s
sustained at 1.0 GHz. The detector runs on clk_sym. An LMS engine on clk_half adapts the predictor coefficients, a
statistics unit on clk_qtr accumulates noise sums into four memories, a loader fills the coefficient bank from two
coefficient memories on a head switch, and a daisy-chained ring gives access to every register and memory. The write
path's 144-bit bus passes through the block on clk_wr. Ports, registers, the ring protocol and the resets are given
in the interface specification (``interface.rst``). This document fixes the arithmetic and the timing exactly, so that
the reference model in ``model/`` and the RTL agree bit for bit.

The block is one flat level, ``pdnp``, built with the parameter ``NUM_CONDITIONS`` (4 to 12 accepted). The default
of 4 is the accepted value nearest the original size estimate. The size is derived in the section Size below.

Detection
---------

Samples and target
~~~~~~~~~~~~~~~~~~

Samples are 6-bit two's complement numbers. The pair presented on ``smp_data`` holds the earlier sample ``y[2i]`` in
bits 5:0 and the later sample ``y[2i+1]`` in bits 11:6. The recorded bits are ``b[k]``. The target is a two-tap
partial response, so the ideal sample depends on two bits. Its four values are the registers LEVEL0 to LEVEL3, indexed
by ``p = 2*b[k-1] + b[k]``. The noise estimate of a sample under a 2-bit pattern is

.. code-block:: text

   n(y, p) = y - LEVEL[p]                7-bit two's complement, -63 to 63

Samples and bits are numbered only over valid pairs: an invalid cycle carries no sample and moves no history.
Samples from before the first valid pair after reset are 0, so their noise estimates are ``-LEVEL[p]``.

Hypotheses and conditions
~~~~~~~~~~~~~~~~~~~~~~~~~

The whitening predictor of sample ``k`` uses the noise of ``k``, ``k-1`` and ``k-2``, so its metric depends on the
four bits ``b[k-3..k]``. Such a 4-bit pattern is a hypothesis ``h = 8*b[k-3] + 4*b[k-2] + 2*b[k-1] + b[k]``. Each
sample of a pair has 16 hypotheses, so there are 32 hypothesis units. For hypothesis ``h`` of sample ``k``:

.. code-block:: text

   n0 = n(y[k],   h mod 4)
   n1 = n(y[k-1], (h div 2) mod 4)
   n2 = n(y[k-2], h div 4)

The register MAP[h] (4 bits) gives the hypothesis its condition ``c``. One coefficient set per condition serves both
samples of the pair. A set holds the taps ``p1`` and ``p2`` (8-bit two's complement, value/64), the bias ``beta``
(8-bit two's complement, in quarter sample steps), the inverse variance ``ivar`` (8-bit unsigned) and the log-variance
term ``lv`` (6-bit unsigned), which the bank derives from ``ivar``.

Hypothesis metric
~~~~~~~~~~~~~~~~~

All shifts of signed values are arithmetic (floor). The hypothesis metric ``hm`` is

.. code-block:: text

   acc = p1*n1 + p2*n2                   16-bit two's complement
   e   = 4*n0 - (acc >>> 4) - beta       12-bit two's complement
   d   = clamp(e, -128, 127)
   sq  = d*d                             0 to 16384
   m   = (sq * ivar) >> 11               0 to 2040
   hm  = min(m + lv, 1023)               10 bits

``d`` is the whitened, bias-corrected noise in quarter sample steps. With ``ivar = 1024 / sigma^2`` (``sigma`` in
sample steps), ``m`` is eight times ``d^2 / sigma^2`` and ``lv`` is eight times ``ln(sigma^2)`` up to a constant, so
``hm`` is sixteen times the negative log-likelihood of the hypothesis.

The log-variance term is a piecewise-linear ``8*ln(255/ivar)``. With ``q = floor(log2(ivar))`` and ``f`` the three
bits below the leading one of ``ivar``, with zeros appended where ``ivar`` has fewer (``f = (8*ivar >> q) mod 8``):

.. code-block:: text

   lv = 44                                   for ivar = 0
   lv = ((64 - 8*q - f) * 11) >> 4           otherwise (0 for ivar = 255, 5 for 128, 44 for 1)

Trellis
~~~~~~~

The state holds the three newest decided bits, ``s = 4*b[2i-3] + 2*b[2i-2] + b[2i-1]`` before pair ``i``. A radix-4
step takes the pair and two new bits ``b0 = b[2i]`` and ``b1 = b[2i+1]``. The branch from state ``s`` with bits
``(b0, b1)`` has the metric

.. code-block:: text

   bm = hm_first[2*s + b0] + hm_second[4*(s mod 4) + 2*b0 + b1]          11 bits

and leads to ``s' = 4*(s mod 2) + 2*b0 + b1``. No branch metric waits for a decision, because every bit that a noise
term or a condition needs is part of the branch.

Add-compare-select
~~~~~~~~~~~~~~~~~~

Path metrics ``pm[s]`` are 14-bit numbers taken modulo 2^14, cleared by reset. The predecessors of ``s'`` are
``pred_j = 2*j + (s' div 4)`` for ``j = 0..3``, and the branch bits are ``b0 = (s' div 2) mod 2`` and
``b1 = s' mod 2``. For each ``s'``:

.. code-block:: text

   cand_j = (pm[pred_j] + bm(pred_j, b0, b1)) mod 2^14
   x before y  if  ((x - y) mod 2^14) >= 2^13
   w      = the lowest j whose cand_j has no other candidate before it
   pm'[s'] = cand_w      dec[s'] = w
   delta_j = min(((cand_j - cand_w) mod 2^14) >> 3, 31)      for j != w

The spread of the path metrics stays below ``2 * 2046``, because every state is reachable from every other in two
steps, so candidates differ by less than 6,138 and the modulo order is a true order. ``delta_j`` is the metric
difference in LLR units (one unit is half a nat). A step is taken only for a valid pair.

Soft output
~~~~~~~~~~~

Every state keeps a survivor of 24 bits ``S[s][0..23]`` and a 5-bit reliability ``R[s][q]`` for each bit. Position 0
is the newest bit. Reset clears every ``S`` to 0 and sets every ``R`` to 31. On each step, for every ``s'`` with
winner ``w`` and predecessors ``pred_j``:

.. code-block:: text

   S'[s'][0] = b1          S'[s'][1] = b0          R'[s'][0] = R'[s'][1] = 31
   for q = 2..23, with v = S[pred_w][q-2]:
     S'[s'][q] = v
     t_j = delta_j                                   if S[pred_j][q-2] != v
     t_j = min(delta_j + R[pred_j][q-2], 31)         otherwise
     R'[s'][q] = min(R[pred_w][q-2], min over j != w of t_j)

This is the bidirectional (Battail) update, which gives max-log reliabilities within the window. The best state
``best(t)`` after step ``t`` is the lowest index whose path metric has no other before it.

Release
~~~~~~~

A valid pair leaves exactly 22 clk_sym cycles after it was sampled, whatever follows it. Pair ``p`` sampled at edge
``a`` is read after the step of the last valid pair sampled up to edge ``a + 11``. With ``n`` valid pairs sampled at
edges ``a + 1`` to ``a + 11`` (0 to 11), that is step ``t = p + n``, and the pair's bits lie at depth ``n``: its first
bit at position ``2n + 1`` and its second bit at ``2n``. For a continuous stream ``n = 11``, which is the full 24-bit
window. After a gap or at the end of a sector the last pairs leave with a shorter window.

For each bit of the pair at position ``q``, with ``best = best(t)``:

.. code-block:: text

   hard = S[best][q]
   d_s  = min(((pm[s] - pm[best]) mod 2^14) >> 3, 31)
   e_s  = d_s                                           if S[s][q] != hard
   e_s  = min(d_s + R[s][q], 31)                        if S[s][q] = hard
   mag  = min over all 8 states of e_s
   m    = min(mag, LIMIT)                               from release 1.1
   llr  = +m if hard = 1, -m if hard = 0                6-bit two's complement

A path that disagrees with the hard decision either is the survivor of the state it ends in, or lost an
add-compare-select step into a state whose survivor agrees and is held in that state's reliability. ``e_s`` covers
both, and since ``d_best = 0``, ``e_best = R[best][q]``. Without the other states' terms, the newest bits of a pair
that leaves before its window has filled would keep the initial reliability of 31, because the paths that merge into
one state agree in its three newest bits. Each metric difference is rounded down to LLR units before the terms are
added, so ``mag`` is never above the max-log value and can fall below it by the rounding of its terms, one or two
units in the cases run. A positive LLR favours a 1.

``LIMIT`` is the register LLR_LIMIT (0 to 31, reset 31) as it stands just before edge ``a+21``, at which the pair
enters the output register, so both bits of a pair take the same value. Release 1.0 has no limit, which equals a limit
of 31, since ``mag`` is at most 31. The limit is applied after the hard decision is taken and changes neither the
hard decision nor the release timing.

Tentative decisions
~~~~~~~~~~~~~~~~~~~

After step ``t`` the best state's survivor gives tentative decisions for pair ``p = t - 2`` at a depth of four bits:
``b[2p+1] = S[best][4]``, ``b[2p] = S[best][5]`` and the older bits ``b[2p-1..2p-5]`` at positions 6 to 10. The
tentative record carries these seven bits and the samples ``y[2p-2]`` to ``y[2p+1]``. Samples from before the first
valid pair after reset are 0. The first two steps after reset give no record.

Pipeline
~~~~~~~~

Edges are counted from the clk_sym edge ``a`` at which a pair is sampled into the input register. Every stage carries
a valid flag.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered result
   * - a
     - input register
   * - a+1
     - noise estimates of both samples under all four patterns
   * - a+2
     - noise history: estimates of the four samples ``y[2i-2..2i+1]``
   * - a+3
     - predictor products ``p1*n1``, ``p2*n2`` of all 32 hypotheses
   * - a+4
     - ``d`` of all 32 hypotheses
   * - a+5
     - ``hm`` of all 32 hypotheses
   * - a+6
     - 32 branch metrics
   * - a+7
     - path metrics, decisions, ``delta``
   * - a+8
     - survivors and reliabilities after the step of this pair, best state and the metrics relative to it
   * - a+9
     - tentative record of pair ``t - 2``, where ``t`` is the step of the pair sampled at ``a``
   * - a+19
     - the release snapshot of the pair sampled at ``a``
   * - a+20
     - hard decisions and magnitudes at the release depth
   * - a+21
     - output register, with the magnitude limited by LLR_LIMIT; the LLRs are sampled by the decoder at ``a+22``

Sample to LLR is therefore 22 cycles, within the budget of 28. The active coefficients reach a hypothesis unit through
a select register per hypothesis that loads ``active[MAP[h]]`` at every edge. Pair ``a`` therefore uses the taps of the
active copy as they stood after edge ``a+1``, the bias as after ``a+2``, and ``ivar`` and ``lv`` as after ``a+3``. MAP
and LEVEL are written only while no pair is in the pipeline.

Adaptation
----------

Coefficient bank
~~~~~~~~~~~~~~~~

The bank holds, for every condition, a shadow set at LMS precision on clk_half and an active set at datapath precision
on clk_sym. Shadow fields are 16 bits: ``P1``, ``P2`` and ``B`` two's complement, ``V`` unsigned. The active copy
loads at every clk_sym edge ``p1 = P1 >>> 8``, ``p2 = P2 >>> 8``, ``beta = B >>> 8``, ``ivar = V >> 8`` and ``lv``
computed from that ``ivar``, so a shadow write at a clk_half edge ``W`` is in the active copy after edge ``W + 1``.
Reset sets ``P1 = P2 = B = 0`` and ``V = 0x8000`` (``ivar`` 128) for every condition.

LMS engine
~~~~~~~~~~

The tentative record is registered at the clk_sym edge after its step. At each clk_half edge ``H`` the LMS engine takes
the newest record registered at edge ``H-2`` or ``H-1``, or none, so a record is never used twice and a record
followed by a newer one before the next clk_half edge is dropped. The engine then works in three clk_half stages.

Stage 1, from ``H`` to ``H+2``. For both samples of the record, with the shadow as it stood after ``H``, the condition
``c = MAP[h]``, the noise terms and ``d`` and ``m`` are formed exactly as in the detector, using ``P1 >>> 8``,
``P2 >>> 8``, ``B >>> 8`` and ``V >> 8``. The first sample is ``y[2p]`` with hypothesis ``b[2p-3..2p]``, the second
``y[2p+1]`` with ``b[2p-2..2p+1]``.

Stage 2, from ``H+2`` to ``H+4``. Increments, with the step shifts of LMS_STEP as it stands just before ``H+4``, all
three from the same value:

.. code-block:: text

   dP1 = (d * n1 + r) >>> mu_tap          r = 2^(mu_tap - 1), or 0 where mu_tap = 0
   dP2 = (d * n2 + r) >>> mu_tap
   dB  = (d * 256) >>> mu_bias
   dV  = ((8 - min(m, 63)) * 256) >>> mu_ivar

The tap increments are rounded, because a plain floor shift adds a steady drift of half a step per update that is
larger than the gradient at the usual step sizes. When both samples fall into one condition, their increments are
added into one write.

Stage 3, at edge ``H+6``. Each enabled field of each written condition becomes the shadow value as it stood after
``H+4`` plus its increment, saturated to ``[-32768, 32767]`` for ``P1``, ``P2`` and ``B`` and to ``[256, 65535]`` for
``V``. CTRL enables the taps, the bias and ``V`` separately, as it stands just before ``H+6``. A loader or ring write to
the same field at the same edge wins, and the LMS increment of that field is lost.

``V`` settles where ``m`` averages 8, which is ``ivar = 1024 / sigma^2``. The error of stage 1 uses a shadow that
lacks the last two updates, which is the usual delayed LMS.

Loop latency
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - clk_sym cycles
   * - Tentative decision (step edge) to record registered
     - 1
   * - Record to LMS capture
     - 1 to 2
   * - LMS stages
     - 6
   * - Shadow write to active copy
     - 1
   * - Active copy to the select register of a hypothesis unit
     - 1
   * - Total, budget 14
     - 10 to 11

Statistics
----------

Every tentative record registered at a clk_sym edge of divider phase ``j`` (0 to 3, see Clocks) goes to statistics
memory ``j`` if CTRL.stats_en is set just before the first clk_qtr edge after that edge, so each memory takes at most
one sample per clk_qtr cycle, and only the first sample of each pair is counted. The sample is ``y[2p]`` with
``nz = y[2p] - LEVEL[2*b[2p-1] + b[2p]]`` and the word address is the 6-bit pattern ``b[2p-5..2p]`` with the oldest bit
as the most significant. A 64-bit word holds

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - count
   * - 34:14
     - sum of ``nz``, two's complement
   * - 60:35
     - sum of ``nz^2``
   * - 63:61
     - zero

A word whose count has reached 16383 is left unchanged, so no field can overflow. Each memory performs at most one
read-modify-write per clk_qtr cycle, and a sample that meets the previous sample's write to the same word takes the
written value, so back-to-back samples of one pattern are both counted. The clear command writes zero to all 64 words
of the four memories in 64 clk_qtr cycles. A read path reset stops a clear, and the words that it has not reached are
left uncleared. Records that arrive during the clear are not counted. Memory contents survive a reset, and a record in
flight when the reset begins may go uncounted.

Coefficient memories and loader
-------------------------------

The two 256x64 coefficient memories hold sets for 80 head-and-zone combinations. Set ``k`` uses words ``3k`` to
``3k+2`` of both memories. Condition ``c = 4*w + 2*m + h`` lies in word ``3k + w`` of memory ``m``, in bits
``32h+31`` to ``32h``, as ``p1`` (bits 7:0), ``p2``, ``beta`` and ``ivar`` (bits 31:24). Twelve conditions fit, so 80
sets use 240 words at every accepted size, and conditions at or above NUM_CONDITIONS are ignored.

A write of HEAD_SET starts a load. The loader reads the three words of both memories and writes each condition's
shadow set as ``P1 = p1 << 8``, ``P2 = p2 << 8``, ``B = beta << 8`` and ``V = ivar << 8``. STATUS.loader_busy is set
from the register write until the last shadow write, at most 8 clk_qtr cycles. Pairs in the pipeline during a load
use old and new coefficients in an order that is free.

Memory access
-------------

Every memory access takes one clk_qtr edge, and a memory is read or written only for the causes below, at the edges
given. Edges are counted in clk_qtr cycles. ``Q`` is the clk_qtr edge at or before the clk_sym edge that registers a
counted record, and ``X`` is the edge at which the register file executes a ring request, which lies after the request
and before its answer. A request answered other than done accesses no memory.

.. list-table::
   :header-rows: 1

   * - Memory
     - Access
     - Cause
     - Edge
   * - statistics memory ``j``
     - read of word ``a``
     - counted record of phase ``j`` with pattern ``a``
     - ``Q + 2``
   * -
     - write of word ``a``
     - the updated word of that record
     - ``Q + 3``
   * -
     - read of word ``a``
     - ring read of either half of STATMEM word ``a`` of memory ``j``
     - ``X``
   * -
     - write of zero to word ``w``, all four memories
     - clear command
     - ``X + 1 + w``, ``w`` from 0 to 63
   * - coefficient memory ``m``
     - read of words ``3k`` to ``3k+2``, both memories
     - HEAD_SET write of set ``k``
     - ``X + 1`` to ``X + 3``
   * -
     - read of word ``a``
     - ring read of either half of COEFMEM word ``a`` of memory ``m``
     - ``X``
   * -
     - write of word ``a``
     - ring write of the high half of COEFMEM word ``a`` of memory ``m``
     - ``X``

A COEFMEM write of a low half accesses no memory, because the register file holds the low half until the high half is
written. A record read at the edge ``X`` of a clear command is not written back, since the clear writes word 0 at
``X + 1``, and a record in flight when a read path reset begins may be read without being written back. Neither record
is counted. When a read path reset begins, the accesses above go on up to and including the clk_qtr edge at which the
reset reaches the clk_qtr registers, the second clk_qtr edge at or after ``P + 2`` (``P`` as defined in the interface
specification). No memory is accessed after that edge until the reset ends, or while ``scan_en`` is high.

Coefficient memory clocks (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 each coefficient memory takes clk_qtr through a clock gate of its own (``u_clock_gate`` in
``pdnp_sram_coef``), enabled by the memory's chip enable. The gate takes that enable ahead of the ``scan_en`` mask
that the memory's own chip enable pin has, which makes no difference while ``scan_en`` is low. The memory
therefore sees a clk_qtr edge exactly at the end of each cycle in which its chip enable is high, which are the edges of
its accesses in the table above. At every other edge it is not clocked, and its read data holds the result of the last
access: the word read, or an undefined value after a write.
Up to release 1.1 the memory was clocked at every clk_qtr edge, and its model left the read data undefined after an
edge without an access.

The read data of an access at edge ``E`` is taken at edge ``E + 1`` and at no other edge:

.. list-table::
   :header-rows: 1

   * - Access
     - Memory edge
     - Read data taken
   * - HEAD_SET load, word ``3k + w`` of both memories
     - ``X + 1 + w``, ``w`` from 0 to 2
     - by the shadow bank at ``X + 2 + w``
   * - ring read of COEFMEM
     - ``X``
     - by the register file's answer register at ``X + 1``

The loader marks its output valid only between edges ``X + 1`` and ``X + 4``, so the bank takes its last word at
``X + 4``, and the register file loads coefficient memory data into its answer only at the edge after a COEFMEM read
that it executed. A refused COEFMEM read accesses no memory and answers zero. A held word therefore never reaches the
bank or the ring, and the block's outputs are those of release 1.1 in every cycle. While ``scan_en`` is high the
gate's test enable passes every edge to the memory, whose chip enable is low, as before.

In the layout the gate is an ICGx8DC_ASAP7_75t_SL in the place of the memory's own clock buffer, on the same feed
net, and its enable is an AO21 on the inputs of the chip enable's gate. The statistics memories stay clocked at every clk_qtr edge, because each of them takes a record in every clk_qtr
cycle while samples stream. Registers, ports and the ring protocol are unchanged, and ID still reads version 2.

Clocks
------

clk_half and clk_qtr come from two clock gates beside the clk_sym root, enabled by a 2-bit counter on clk_sym. The
divider phase of a clk_sym edge is the counter value after it. clk_half rises at the clk_sym edges of phase 0 and 2,
clk_qtr at those of phase 0, so every divided edge coincides with a clk_sym edge and every clk_qtr edge is also a
clk_half edge. The one exception is the edge at which a reset clears the counter, because the clock gates follow the
count from before the clear and never cut a divided cycle short. The counter is cleared in the first clk_sym cycle of a reset and counts on through it, and the reset is
released at a phase-0 edge for all three domains at once, so the first pair after reset always meets the same divider
phase. The reset sequence is given in the interface specification.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Runs
   * - clk_sym
     - 1.0 ns
     - port, west
     - detector, active bank, divider
   * - clk_half
     - 2.0 ns
     - clock gate on clk_sym
     - LMS engine, shadow bank
   * - clk_qtr
     - 4.0 ns
     - clock gate on clk_sym
     - statistics, loader, register file, memories
   * - clk_wr
     - 2.0 ns
     - port, north
     - write pass-through
   * - clk_ring
     - 10.0 ns
     - port, west
     - ring node

The function is specified at clk_sym periods from 0.908 to 1.0 ns. Every path among clk_sym, clk_half and clk_qtr is
timed at its true edges, so a clk_sym to clk_half path gets one clk_sym period when it leaves between clk_half edges.
clk_wr and clk_ring are asynchronous. The only crossing into or out of clk_ring is the request and acknowledge handshake
of the ring node, with two-flop synchronizers and held data. clk_wr has no crossing.

LLR limit (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~

LLR_LIMIT is a 5-bit clk_qtr register of its own (``pdnp_llr_limit``, instance ``u_llr_limit``), reset with the
register file. The register file decodes address 0x0006, gives the register its write enable and write data, and
reads it back through its read mux. The register is placed beside the soft-output unit at the east edge, so the two
long legs across the die (write enable and data in, read data back) are clk_qtr to clk_qtr paths with 4 ns. Only the
short hop from the register into the LLR output register is a clk_qtr to clk_sym path. It is timed at its true edges,
with one clk_sym period from a clk_qtr edge, and carries no exception.

The register is written at the clk_qtr edge that executes the ring write. The answer of that write passes the
acknowledge synchronizer of the ring node and waits for the frame's status byte, so it leaves the node at least two
clk_ring cycles after the register has changed. Pairs that enter the output register after the write therefore use
the new value, which gives the bound stated in the interface specification with a wide margin.

Size
----

The original estimate of about 50,000 cells (51,800 by unit, at 8 conditions) was made before any RTL existed. The
first synthesis of the complete RTL corrected it. The table gives each unit's cells from a synthesis at 4 conditions
with every unit kept apart (``make sizes-units``), beside the original estimate. Kept apart, the units come to 74,751
cells, against 73,745 for the flat netlist that the flow uses, because logic is not shared across unit boundaries.

.. list-table::
   :header-rows: 1

   * - Unit
     - Original estimate (8 conditions)
     - Synthesized (4 conditions)
   * - Soft-output unit (``pdnp_sova``)
     - 15,000
     - 28,871
   * - Branch-metric array (``pdnp_bm_array``)
     - 21,000
     - 26,151
   * - Add-compare-select (``pdnp_acs``)
     - 4,000
     - 7,706
   * - LMS engine (``pdnp_lms``)
     - 3,000
     - 3,808
   * - Statistics unit with its four memories (``pdnp_stats``)
     - 2,500
     - 2,598
   * - Coefficient bank (``pdnp_coef_bank``)
     - 2,000
     - 1,813
   * - Register file (``pdnp_regs``)
     - 1,200
     - 1,169
   * - Ring node (``pdnp_ring``)
     - 600
     - 937
   * - Front end (``pdnp_frontend``)
     - 1,500
     - 757
   * - Write pass-through (``pdnp_wr_pipe``)
     - 400
     - 725
   * - Coefficient loader with its two memories (``pdnp_coef_loader``)
     - 500
     - 161
   * - Clock generation and top level
     - 100
     - 55
   * - Total
     - 51,800
     - 74,751

Three units account for the difference. In every cycle the soft-output unit updates 22 window positions of 8
survivors, each with three saturating sums of a metric difference and a reliability and a four-way minimum, and its
release selects among 12 depths and forms the end term over 8 states, about 1,300 cells per window position. Each of
the 32 hypothesis units of the branch-metric array holds four multipliers of about 8 by 8 bits (the two predictor
products, the square and the inverse-variance scale), about 800 cells each. The ACS forms 32 radix-4 sums with modulo
compares and keeps the metric differences that the soft-output unit needs. Scan, port
buffers, the clock tree and hold repair then add about 7% in placement and routing.

The corrected size is therefore about 80,000 placed cells at 4 conditions. Each further condition adds about 1,100
cells, mostly in the condition selects of the hypothesis units and in the bank, so 12 conditions synthesize to 81,249
cells (runs/sizes.rst). The number of conditions stays at 4, the accepted value nearest the original estimate.

Floorplan
---------

The outline follows from the synthesized netlist, with every flop counted as the scan flop that replaces it, and from
the six memories.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after scan (73,745 cells at 4 conditions)
     - 9,750 um2
   * - Two 256x64 memories (16.72 x 42.0 um) and four 64x64 memories (8.36 x 28.0 um)
     - 2,341 um2
   * - Core at 52% starting utilization
     - 23,251 um2
   * - Core at 1.3 to 1, on the site and row grid
     - 173.88 x 133.65 um
   * - Die, with 1.08 um on every side
     - 176.04 x 135.81 um

The memories stand along the south edge, because their pins are on one vertical edge and their contents are read only
by the clk_qtr units. The coefficient memories sit in the west half with their pins facing each other across a 16 um
channel that holds the loader, and the statistics memories stand in two columns of two in the east half, again facing
a shared channel that holds the statistics pipelines. The middle third of the south edge stays free for ``wr_out``.
Every memory keeps a 2 um halo. The front end and the ring node lie in the west column beside their pins, the
branch-metric array lies in the centre and west of it, and the ACS and the soft-output unit lie east of it, so that the LLR registers
meet their pins on the east edge. The registers at the sample, ring and LLR ports are fenced beside their pins with
room for a port buffer and four hold buffers each. Stage one of the pass-through is fenced along the north edge and
stage two just north of the memory row, so the 144-bit bus crosses the block once, between the two stages, with a
full clk_wr period for the trip.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - 0.54 um (every row)
     - cell rails
   * - M5
     - 0.12 um
     - 2.16 um
     - straps over the rails, crossing the memories' M4 supply pins
   * - M6
     - 0.288 um
     - 5.4 um
     - straps
   * - M7
     - 0.544 um
     - 5.4 um
     - straps
   * - M8, M9
     - 1.6 um
     - 10.8 um
     - mesh; the M9 straps are the block's supply pins

The via stacks from M2 to M5 carry most of the drop, so M5 runs at four rows. A pitch of 5.4 um there gave about 6% of
drop with the whole block drawing the current of its default activity, and 2.16 um brings that estimate below 3%.

Clock tree and margins
----------------------

clk_sym enters at mid-height on the west edge and reaches the two divider clock gates first, so clk_sym, clk_half and
clk_qtr share one trunk. The tree uses LVT buffers from BUFx4 to BUFx16f, with its wires estimated on M5 and a skew
bound of 40 ps. Each memory clock pin hangs on a buffer of its own, fed from the net that feeds the nearest register
leaf, so the memories arrive with the registers of clk_qtr and no leaf carries their load.

.. list-table::
   :header-rows: 1

   * - Margin
     - clk_sym
     - clk_half
     - clk_qtr
     - clk_wr
     - clk_ring
   * - Period
     - 1,000 ps
     - 2,000 ps
     - 4,000 ps
     - 2,000 ps
     - 10,000 ps
   * - Setup uncertainty, 3% of the period
     - 30 ps
     - 60 ps
     - 120 ps
     - 60 ps
     - 300 ps
   * - Insertion delay budget
     - 350 ps
     - 420 ps
     - 420 ps
     - 350 ps
     - none

Hold uncertainty is 8 ps on every clock. Cells and wires are derated by 5% early and late, and the memories by 10%,
because their views are typical only. The skew budget of 80 ps holds within each domain and between the launch and
capture registers of every crossing among clk_sym, clk_half and clk_qtr, since a clk_sym to clk_half path has a single
clk_sym period.

Hold is repaired with a margin beyond the 8 ps uncertainty at each stage that changes the wires: 10 ps after the tree,
5 ps at global routing and 12 ps on the routed database. The routed stage pads most, because detailed routing took
about 5 ps of the global-route margin and the routes of the repaired nets change once more. The shortest hold paths
are the scan joins from one flop to the next, whose SI hold check holds in both modes.

Speed grade at 1.1 GHz (release 1.3)
------------------------------------

Release 1.3 is the block of release 1.2, with the same RTL, function, ports, registers, latency and ID (version 2),
implemented again from synthesis to GDS for a clk_sym of 0.908 ns (1.101 GHz), so that it delivers 2.2 Gb/s. The
period is 0.908 ns because the bench's precision of 1 ps makes its half period of 454 ps exact. clk_half and clk_qtr
run at 1.816 ns and 3.632 ns from the same clock gates; clk_wr and clk_ring, and scan shift at 100 MHz, are as
above. No cycle of behaviour changes at any port or register, and no register is added, removed or retimed.

.. list-table::
   :header-rows: 1

   * - Figure
     - clk_sym
     - clk_half
     - clk_qtr
     - clk_wr
     - clk_ring
   * - Period
     - 908 ps
     - 1,816 ps
     - 3,632 ps
     - 2,000 ps
     - 10,000 ps
   * - Setup uncertainty, 3% of the period
     - 27.3 ps
     - 54.5 ps
     - 109 ps
     - 60 ps
     - 300 ps

The port budgets keep their absolute values (samples 450 ps in, LLRs 500 ps out, pass-through 0.9 and 1.0 ns, ring
5 ns), so the block keeps less of each cycle than at 1.0 GHz. The asynchronous bounds follow the grade's clocks:
each reset port is held to half its synchronizer's period (454 ps for rst_sym_n), and the ring handshake and the
read-path reset seen by the ring node to half a clk_qtr period, 1,816 ps. Insertion delay, skew, crossing pairs,
SLVT share, routing layers, IR drop, latency, loop and throughput keep the targets above. The outline is a 1.3:1 core
at 52% starting utilization of the grade's own scan-inserted netlist, with the signal pins on the edges and in the
order of release 1.2, and the die within 26,500 um2. The power grid carries M5 straps at 1.62 um and M6 straps at
2.7 um, against 2.16 and 5.4 um in the block, for the grade's higher current. Power over the streaming window of the
workload run (5,266 to 8,898 ns at 0.908 ns, 4,000 clk_sym cycles) is held to 46.0 mW at SS, the energy per bit of
release 1.1 at 2.2 Gb/s.

Where the grade's figures stand is in ``doc/releases.rst`` (sections Release 1.3 and Release 1.3.1). The locked
bench's run
``test=limit`` of release 1.1 cannot pass at 0.908 ns, since its in-flight case is too short in time for its ten ring
writes at that period (``runs/speed_grade1.rst``), so release 1.3 is not signed off; release 1.3.1 runs the grade
with its own bench, below.

The speed grade's bench (release 1.3.1)
---------------------------------------

The grade's bench is the locked bench of release 1.1 with one patch of its own, ``speed_grade/bench.patch``, applied
in the grade's copy after the patches of releases 1.1 and 1.2. It lengthens the in-flight case of run ``test=limit``
and nothing else of the run: the case is generated again by the case generator of release 1.1 from the reference
model with its fixed seeds, with 3,200 pairs instead of 2,400, and every other case regenerates unchanged. Since the
sign-off runs the bench from the project's root, the patch also points the bench's case folder at the grade's copy,
as release 1.1's patch pointed it at its own. No check of the bench, the run's guard included, and no other run
changes, and the workload run and its window (5,266 to 8,898 ns) stay where they are.

The run writes LLR_LIMIT ten times over the ring while the in-flight case streams. The first write waits 40 clk_sym
cycles from the case's first cycle, and before each write the bench fails if fewer than 400 cycles of the case are
left ('stream too short'). One write takes, in clk_ring edges of 10 ns:

.. list-table::
   :header-rows: 1

   * - Part of one write
     - clk_ring edges
   * - the frame's header to its last byte back at the node: the ring's 12 edges and the frame's 8 bytes, less one
     - 19
   * - the bench's wait for the next edge before it queues the next frame
     - 1
   * - that frame's first byte leaving the queue
     - 1
   * - the random idle gap of 0 to 3 edges after each write, of which the edge above covers one
     - 0 to 2
   * - one edge for the order of the bench's processes within an edge, as margin
     - 1
   * - at most
     - 24 (240 ns)

The check before the tenth write comes after nine writes and the first write's start, at most 2 edges after the
40-cycle wait: 40 cycles + 20 ns + 9 x 240 ns. At the shortest clk_sym period of 0.900 ns that is 40 + 2,422 cycles,
so the check passes when the case has at least 440 + 2,422 = 2,863 cycles. The case has 3,394 cycles (3,200 pairs
with their gaps), which leaves the nine writes 22% more time than the longest they can take; at 1.000 ns the same
writes need at most 2,620 cycles. The run's guard then also gives the tenth write its 400 cycles, 360 ns at 0.900 ns,
against the 180 ns from its header to the new value and the 22-cycle latency to the LLR port. The locked case of
2,552 cycles would need the first nine writes to average at most 21.3 edges from header to header at 0.908 ns (the
tenth check comes 19 edges after the ninth header), and writes take 21 to 23.

The runs that decide this (``make sg-bench-periods``, ``make sg-bench-guard-fail``, ``runs/speed_grade2.rst``):
run ``test=limit`` with the grade's bench passes at every even picosecond from 0.900 to 1.000 ns with four seeds of
the bench's random gaps; all twelve runs pass at 0.908 ns on the grade's RTL and at 1.000 ns on the RTL of release
1.2, with the workload's cycles, first edge, latency and throughput equal to the locked bench's; and the locked
case at 0.908 ns still fails on the guard.

Requests at the end of a handshake (after release 1.3.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second patch of the grade's bench, ``speed_grade/ring.patch``, is applied after ``speed_grade/bench.patch``. It
adds a last phase to run ``test=ring`` whose requests come at the first clk_ring edge at which the ring node is always
free again, so that a request line held one clk_ring cycle too long shows at the ring port as a refused read.

The node makes a request at the clk_ring edge ``e`` after a write's status byte or a read's second address byte has
entered its first stage. The request and the acknowledge each pass a two-flop synchronizer. With ``Q`` the clk_qtr
period (3.632 ns in the grade, 4 ns in release 1.2) and ``R`` the clk_ring period (10 ns), the handshake takes these
steps.

.. list-table::
   :header-rows: 1

   * - Step
     - When
   * - the acknowledge rises, at the fifth clk_qtr edge after ``e``
     - 4 Q to 5 Q after ``e`` (14.5 to 18.2 ns at 0.908 ns)
   * - the node samples the acknowledge
     - edge ``e + 2`` when the acknowledge rises less than 2 R after ``e``, as it always does when 5 Q is shorter
       than 2 R. Otherwise it is ``e + 3``, and every later edge in this table comes
       one edge later
   * - the request falls and the answer enters the frame's slot
     - edge ``e + 4``
   * - the acknowledge falls, at the third clk_qtr edge after ``e + 4``
     - 2 Q to 3 Q after ``e + 4`` (7.3 to 10.9 ns at 0.908 ns)
   * - the node samples the acknowledge low
     - edge ``e + 5``, or ``e + 6`` when the first clk_qtr edge after ``e + 4`` comes more than R - 2 Q after it
       (2.736 ns at 0.908 ns)
   * - the node is idle and accepts the next request
     - edge ``e + 8`` or ``e + 9``

A request at ``e + 9`` is therefore always executed when 5 Q is shorter than 2 R, and one at ``e + 10``
or later at any clk_qtr period up to 4 ns. One at ``e + 8`` is refused in part of the clk_qtr cycle. A request line that
falls one edge late, after ``e + 5``, moves the next accepted request to ``e + 9`` or ``e + 10``. A request at ``e + 9``
is then refused when the first clk_qtr edge after ``e + 5`` comes more than R - 2 Q after it. That window is
3 Q - R wide, 0.896 ns of the 3.632 ns cycle at 0.908 ns and 2 ns of 4 ns at 1.0 ns.

The phase sends nine pairs of a write and a read of LMS_STEP, the read's frame 6 idle cycles after the write's. With
the write's header sampled at edge ``h``, the write's request comes at ``e = h + 8`` and the read's at ``h + 17``,
which is ``e + 9``. Every read must come back done with the value just written, and LMS_STEP is written back to its
reset value afterwards. The pairs start 41 clk_ring edges apart. At 0.908 ns, 410 ns is 112 clk_qtr cycles and
3.216 ns, so the first clk_qtr edge after each request comes 0.416 ns later than in the pair before. The nine pairs
leave no gap above 0.416 ns in the cycle, and at least two of them fall in the 0.896 ns window. At 1.0 ns, 410 ns is
102.5 clk_qtr cycles, so the pairs alternate between two phases 2 ns apart, one of which lies in the 2 ns window. The
earlier phases of the run have one request at ``e + 9`` with a fixed answer (the STATUS read during a clear), which
falls in the window in the run at 1.0 ns and outside it at 0.908 ns.

The 41-edge step spreads the pairs over the clk_qtr cycle at these two periods only. At other periods it can bunch
them, and at 0.936 and 0.958 ns no pair falls in the window.

With the patch, run ``test=ring`` passes at 0.908 ns on the grade's RTL (seeds 1 to 4) and at 1.000 ns on the RTL
of release 1.2. All twelve runs pass at 0.908 ns with the locked bench's workload summary, and the logs of the other
eleven equal those without the patch. With the request line held until its slot is done (``acknowledge_seen`` stuck
at 0 in the node's exit from WAIT_ACKNOWLEDGE, mutant 93 of the grade's sign-off, ``make sg-ring-mutant-fail``), the
run fails at 0.908 ns with the reads of pairs 7 and 8 refused (run ring_patch1, ``runs/dual1.rst``).

Dual-actuator derivative (release 1.4)
--------------------------------------

A dual-actuator drive carries two detectors, which its SoC stacks in one column between the equalizers on the west
and the LDPC decoders on the east, with the write path's bus running down through both. The derivative ``pdnp_dual``
is the block of release 1.2 (the twice-patched RTL, ID version 2, the coefficient memory gates) at 1.0 GHz,
implemented again from synthesis to GDS in a 2:1 outline and carrying spare cells for metal-only ECOs. Its bench is
the locked bench of release 1.2, unchanged. It is built in its own copy of the project (``dual/``, with the
mechanism that the speed grade uses, ``flow/derivative.mk``), whose constraints and layout scripts stand over the
block's.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after scan, every flop counted as its scan flop (74,948 cells)
     - 9,867.4 um2
   * - Spare cells, 66 islands of 14 cells
     - 96.2 um2
   * - Memories
     - 2,340.8 um2
   * - Core at 52% starting utilization
     - 23,673 um2
   * - Core at 2 to 1, on the site and row grid
     - 217.57 x 108.81 um
   * - Die, with 1.08 um on every side
     - 219.73 x 110.97 um (24,383 um2, within 25,000 um2)

Pins stay on the block's edges: samples, clk_sym, the resets of the read path and the ring, the ring, the node
number and scan on the west, the LLRs on the east, wr_in, clk_wr and rst_wr_n on the north and wr_out on the south.
Bit ``i`` of the bus keeps one M7 track from north to south, so that ``wr_out[i]`` lies at the x of ``wr_in[i]`` and
the bus of the upper block drops straight into the lower one. The bus takes the middle third of both edges, 0.5 um a
bit. The ring's 24 pins take the west edge between the coefficient memories and clk_sym, which enters at mid-height.

Floorplan
~~~~~~~~~

At 109 um the coefficient memories take two fifths of the height, so every memory stands along the south edge
outside the middle third. The coefficient memories face each other across a 16 um channel in the west third, with the
loader beside them. The four statistics memories stand in the east third in one row of two facing pairs, back to back,
each pair with its 16 um channel. The middle third of the south edge stays free for stage two of the pass-through,
fenced along the south edge under the wr_out pins, and stage one is fenced along the north edge under wr_in, so the bus
crosses the 109 um height once, on M6 and M7, with a whole clk_wr period for the trip. Placement starts the front end
at the west edge above the coefficient memories, the ACS column east of the branch-metric array at mid-height, the
soft-output unit at the east edge with the LLR registers, and the bank's active copy at the centre of the
branch-metric array, since it fans out to all 32 hypothesis units across about 150 um. Port registers are fenced
beside their pins as in the block.

Power grid
~~~~~~~~~~

The grid is that of the speed grade: rails on M1 and M2, M5 straps of 0.12 um at 1.62 um, M6 straps of 0.288 um at
2.7 um, M7 straps of 0.544 um at 5.4 um, and an M8 and M9 mesh of 1.6 um at 10.8 um whose M9 straps are the block's
supply pins. The static drop adds across the block and the SoC's feed of its M9 pins, so the block takes 2% of the
3% (12.6 mV at 0.63 V) and the SoC the other 1%. At the 40 mW of the streaming window the block draws 63.5 mA at
0.63 V, and the grid of the speed grade held its drop to 0.2% at that activity and 2.5% vectorless at FF and
0.908 ns, so it keeps the 2% with room.

Clock plan
~~~~~~~~~~

clk_sym enters at mid-height on the west edge, and its farthest sinks lie in the east corners, about 219 + 55 =
274 um away, against 244 um in the block, where clk_sym's insertion delay was 228 ps and clk_qtr's 247 ps at SS. At
that rate, about 0.93 ps per um, clk_sym comes to about 260 ps against a budget of 350 ps and clk_qtr to about 280 ps
against 420 ps. The crossing pairs tie clk_sym, clk_half and clk_qtr together, so the tree of the block (one trunk,
LVT buffers from BUFx4 to BUFx16f, wires estimated on M5, a skew bound of 40 ps, the memory gates fed beside a
register leaf as in the speed grade) is judged on a trial tree at placement before any route, with a buffered trunk
toward the east third as the lever if it falls short. The trial tree of run dual_cts1 came to 250 ps for clk_sym and
273 ps for clk_qtr at SS, with skews of 13 and 28 ps and crossing pairs within 28 ps, so the block's tree serves.

Spare cells
~~~~~~~~~~~

Sixty-six islands stand on a grid of 11 columns and 6 rows, about 19.8 by 18.1 um, so that every point of the core
lies within 19 um (Manhattan) of a grid point. Ten columns would leave 19.9 um, no margin for the islands that the
memories push aside (``runs/dual1.rst``). An island whose grid point falls on a memory or a fence takes the nearest
free place, at least 4 um from any other island. Each island holds these cells, all RVT but one.

.. list-table::
   :header-rows: 1

   * - Cell
     - Use
   * - NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x1, AO21x1, INVx2, BUFx2
     - logic of an ECO
   * - NAND2x1 in LVT
     - a faster gate where an ECO's path is short of slack
   * - AND2x2 and OR2x2, reserved
     - the synchronous reset of the island's flop, to 0 through the AND or to 1 through the OR, since the kit's scan
       flop has no reset
   * - SDFHx1
     - a register of an ECO
   * - TIEHIx1, TIELOx1
     - the island's ties

Every input is tied through the island's tie cells, every output is left unloaded, and the flop's clock, scan enable
and scan input are tied low, so that it is on no chain and clocked by nothing. The islands are placed and fixed in
the floorplan, before any of the design's cells, and marked do-not-touch, so placement flows around them and no later
stage, threshold recovery included, resizes, swaps, moves or removes them. Their 924 cells take 96.2 um2, 0.9% of
the standard-cell area.

A metal-only ECO can rewire these cells and nothing else. It can add logic from the islands' gates, add a register
from an island's flop with its reset gate, clock it from a clock net nearby and stitch it into its own clock's chain
segment by rewiring one scan input. It cannot add a clock gate, change a threshold or a drive strength, or move a
cell, since each needs the base layers, and it cannot use more gates than the island within reach holds.

Threshold recovery
~~~~~~~~~~~~~~~~~~

The power of release 1.2 (40.0 mW and 1.35 mW of leakage at SS over the streaming window) holds for the derivative,
so the threshold recovery of release 1.2 is a stage of its flow, between the route ECO and the final stage, on the
extraction of the routed block. SLVT cells and then LVT cells outside the clock tree, the port paths, the
synchronizers and the spares are raised one threshold where their slack allows, in steps, and every path left below
the margin gets its slowest swap back. A swap keeps setup in both modes at SS at or above the margin, 5 ps as in
release 1.2, where the flow's slack read at most 0.3 ps above the sign-off's. On the derivative's layout the flow read
at most 1.7 ps above the sign-off's (``make dual-recover-margin``, run dual2), so the margin holds.

Stacked pair
~~~~~~~~~~~~

In the column the upper block's stage two and the lower block's stage one form one clk_wr path of 2.0 ns. With the
block's input delay of 0.9 ns and an output delay of 1.0 ns, each block could use its share less the 60 ps of setup
uncertainty, 0.94 and 1.04 ns, 1.98 ns together against the 1.94 ns that the one path has, and both blocks could
pass while the pair fails. The derivative's wr_out output delay is therefore 1.1 ns, so the two shares of 0.84 and
1.04 ns leave 60 ps for the channel's wires and the clk_wr offset between the two blocks' pins. Hold needs no budget
of its own, since each block meets hold at wr_in with a minimum input delay of 0 ns: the pair holds as long as the
lower block's clk_wr pin is not later than the upper block's by more than the upper block's clock-to-wr_out time at
FF, which ``doc/integration.rst`` states from the block's figures.
