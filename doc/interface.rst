Idstein-PDNP interface
======================

This is what the SoC and a testbench see of ``pdnp``: its ports, the sample and LLR streams, the register ring, the
register map, the resets and the outcome wherever two requests meet on one resource. The arithmetic behind the LLRs is
in the specification (``spec.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Clock
     - Function
   * - clk_sym
     - in
     - 1
     - west
     -
     - detector clock, 1.0 GHz from the read PLL
   * - clk_wr
     - in
     - 1
     - north
     -
     - write-path clock, 500 MHz
   * - clk_ring
     - in
     - 1
     - west
     -
     - ring clock, 100 MHz
   * - rst_sym_n
     - in
     - 1
     - west
     - asynchronous
     - reset of the read path (clk_sym, clk_half, clk_qtr), active low
   * - rst_wr_n
     - in
     - 1
     - north
     - asynchronous
     - reset of the pass-through, active low
   * - rst_ring_n
     - in
     - 1
     - west
     - asynchronous
     - reset of the ring node, active low
   * - smp_valid
     - in
     - 1
     - west
     - clk_sym
     - a sample pair is presented
   * - smp_data
     - in
     - 12
     - west
     - clk_sym
     - earlier sample in 5:0, later sample in 11:6, two's complement
   * - llr_valid
     - out
     - 1
     - east
     - clk_sym
     - an LLR pair is presented
   * - llr_data
     - out
     - 12
     - east
     - clk_sym
     - LLR of the earlier bit in 5:0, of the later bit in 11:6
   * - llr_hard
     - out
     - 2
     - east
     - clk_sym
     - hard decision of the earlier bit in 0, of the later bit in 1
   * - wr_in
     - in
     - 144
     - north
     - clk_wr
     - write-path bus into the block
   * - wr_out
     - out
     - 144
     - south
     - clk_wr
     - ``wr_in`` delayed by exactly two clk_wr cycles
   * - ring_in_valid
     - in
     - 1
     - west
     - clk_ring
     - a ring byte is presented
   * - ring_in_data
     - in
     - 8
     - west
     - clk_ring
     - ring byte
   * - ring_out_valid
     - out
     - 1
     - west
     - clk_ring
     - forwarded ring byte is presented
   * - ring_out_data
     - out
     - 8
     - west
     - clk_ring
     - forwarded ring byte, free while ``ring_out_valid`` is low
   * - ring_node_id
     - in
     - 4
     - west
     - static
     - node number of this instance, tied off by the SoC
   * - scan_en
     - in
     - 1
     - west
     - shift mode
     - scan shift enable, low in functional mode
   * - scan_in
     - in
     - 16
     - west
     - shift mode
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - west
     - shift mode
     - scan chain outputs

Every input is sampled, and every output is driven from a register, on the rising edge of its clock.

Sample and LLR streams
----------------------

A pair is accepted at a clk_sym edge where ``smp_valid`` is high. Its LLRs and hard decisions are presented with
``llr_valid`` high exactly 22 cycles later: a pair sampled at edge ``a`` is sampled by the decoder at edge ``a + 22``.
The LLR port therefore repeats the valid pattern of the sample port, and any pattern of gaps is accepted at 2 bits per
cycle. While ``llr_valid`` is low, ``llr_data`` and ``llr_hard`` are 0. An LLR is a 6-bit two's complement number from
-31 to 31, positive for a 1, in units of half a nat.

From release 1.1 the magnitude of every LLR is limited by the register LLR_LIMIT. An LLR is ``+m`` for a hard decision
of 1 and ``-m`` for a hard decision of 0, where ``m`` is the lesser of the release 1.0 magnitude and LLR_LIMIT. The
hard decision is not limited. A limit of 0 therefore gives LLR 0 on both bits of every pair, with ``llr_valid`` and
``llr_hard`` as before. At the reset value of 31 the LLR port is bit for bit that of release 1.0. Both LLRs of a pair
are limited by one value of the register, the one that it holds when the pair enters the output register.

Ring
----

The configuration ring is a byte-wide daisy chain on clk_ring. A frame is eight consecutive bytes with
``ring_in_valid`` high, and at least one cycle with ``ring_in_valid`` low separates frames.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header: node number in 7:4, command in 3:0 (1 read, 2 write)
   * - 1, 2
     - address, high byte first
   * - 3 to 6
     - data, most significant byte first
   * - 7
     - status, sent as 0x00 by the ring master

The node forwards every byte exactly 12 clk_ring cycles after it received it: a byte sampled at edge ``e`` is presented
on ``ring_out_*`` for sampling at edge ``e + 12``. A frame whose header names this node (``ring_node_id``) and holds a
read or a write is executed, and the node replaces its status byte, and for a read its data bytes, as the frame passes.
Every other frame passes unchanged.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0x01
     - done; a read carries its data
   * - 0x02
     - refused: not executed, because the resource was busy; the ring master may retry; a read carries zero data
   * - 0x03
     - error: not executed, because the address or value is invalid, the read path is in reset, or a reset interrupted
       the request; a read carries zero data. An error takes precedence over a refusal

A read is requested once its address bytes have arrived and a write once its status byte has arrived, so a write in
a frame that ends early is never made. The register file acknowledges a request with its answer at the fifth clk_qtr
edge after it, so the answer is always back before the frame needs it. A request that is reported refused or failed is
never executed later, so a retry executes at most once.

A node starts a frame only at a valid byte that follows a cycle with ``ring_in_valid`` low, also after its reset. A
frame that ends before its eighth byte is discarded and forwarded as received, and bytes that follow the eighth
without a low cycle are forwarded unchanged and start no frame. Frames of any length from 1 to 8 bytes, one low cycle
apart, may share the forwarding line, and each status byte still tells whether its request was executed. A request
that arrives while the previous request's handshake has not yet completed is refused.

Registers
---------

Addresses are 16-bit word addresses of 32-bit registers. Unused bits read as zero and are ignored on write. A write to
a read-only register, or an access to an address that is not listed, gives status 0x03 and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x504402NN
     - 31:16 0x5044, 15:8 version (1 in release 1.0, 2 from release 1.1), 7:0 NUM_CONDITIONS
   * - 0x0001
     - CTRL
     - RW
     - 0
     - 0 tap_en, 1 bias_en, 2 ivar_en, 3 stats_en
   * - 0x0002
     - LMS_STEP
     - RW
     - 0x668
     - 3:0 mu_tap, 7:4 mu_bias, 11:8 mu_ivar
   * - 0x0003
     - STATUS
     - RO
     - 0
     - 0 loader_busy, 1 clear_busy, 2 stats_busy (stats_en set or an update in flight)
   * - 0x0004
     - COMMAND
     - WO, reads 0
     - 0
     - 0 clear statistics (refused while clear_busy)
   * - 0x0005
     - HEAD_SET
     - RW
     - 0
     - 6:0 set index; a write starts a load (refused while loader_busy, error at 80 or more)
   * - 0x0006
     - LLR_LIMIT
     - RW
     - 31
     - 4:0 ceiling of the LLR magnitude (release 1.1; an error in release 1.0)
   * - 0x0008 to 0x000B
     - LEVEL0 to LEVEL3
     - RW
     - -24, 8, -8, 24
     - 5:0 ideal level, two's complement
   * - 0x0010 to 0x001F
     - MAP0 to MAP15
     - RW
     - h mod NUM_CONDITIONS
     - 3:0 condition of hypothesis h; a value at or above NUM_CONDITIONS is an error and is not written
   * - 0x0100 + 4c + f
     - COEF
     - RW
     - P1, P2, B 0; V 0x8000
     - 15:0 shadow field f (0 P1, 1 P2, 2 B, 3 V) of condition c; c at or above NUM_CONDITIONS is an error
   * - 0x1000 + 128m + 2a + h
     - STATMEM
     - RO
     - undefined
     - half h (0 low, 1 high) of word a of statistics memory m (0 to 3); refused while stats_busy or clear_busy
   * - 0x2000 + 512m + 2a + h
     - COEFMEM
     - RW
     - undefined
     - half h of word a of coefficient memory m (0 or 1); refused while loader_busy

A COEFMEM word is written as two halves. A write of the low half is held in the node's register file, and a write of the
high half writes the whole word with the held low half, which ``rst_sym_n`` clears to 0. A read of either half reads the
word. A COEF write takes effect at the next clk_half edge that starts a clk_qtr cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two samples of one pattern into one statistics memory in consecutive clk_qtr cycles
     - both are counted; the second reads the first one's result
   * - Both samples of an LMS record in one condition
     - their increments are added into one write
   * - Loader or ring write and LMS write to one shadow field at one clk_half edge
     - the loader or ring value is written and the LMS increment is lost
   * - Loader and ring write to one shadow field
     - cannot meet: a COEF write is refused while loader_busy is set
   * - Ring read of a statistics memory during accumulation or clear
     - refused
   * - Ring access to a coefficient memory during a load
     - refused
   * - HEAD_SET write during a load
     - refused
   * - Clear command during a clear
     - refused
   * - A 64-bit coefficient memory word written as two ring halves
     - written once, when the high half arrives, with the held low half
   * - Ring request while the read path is in reset
     - error, answered by the node without a handshake once the node has seen the reset (see Read path reset seen
       from the ring)
   * - CTRL.stats_en written while records arrive
     - records registered before the clk_qtr edge at which the register file executes the write follow the old value,
       and later ones the new value
   * - MAP or LEVEL written while pairs are in the pipeline
     - MAP and LEVEL are written only while no pair is in the pipeline
   * - COEF written while pairs are in the pipeline
     - those pairs may use old or new values; the order is free
   * - LLR_LIMIT written while pairs are in the pipeline
     - each pair is limited by the old or the new value, the same one for both its LLRs. Every pair presented up to
       the clk_ring edge at which the node samples the status byte of the write's frame uses the old value. Every pair
       presented from the first clk_sym edge after the node presents that status byte on ``ring_out_data`` uses the new
       value

Resets
------

Each reset port is asynchronous at the pin and passes a two-flop synchronizer in its own domain. The registers without a
reset are the data registers of the read path's pipelines other than the LLR output register (their valid flags are
reset), the active coefficient copy, the synchronizers, the divider counter and the other registers of the clock and
reset generator, the loader's counters and the registers of the ring handshake (the held request, the register file's
copy of it, the acknowledge and the answer). Every other register has a synchronous reset. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum low time
     - Other domains meanwhile
   * - rst_sym_n
     - detector, bank, LMS, statistics unit, loader, register file with LLR_LIMIT, divider phase
     - 40 clk_sym cycles
     - ring requests get status 0x03 unless the register file executes them before its own reset acts; the
       pass-through runs on
   * - rst_wr_n
     - the two pass-through stages
     - 4 clk_wr cycles
     - none
   * - rst_ring_n
     - the ring node and its forwarding line
     - 4 clk_ring cycles
     - a request already seen by the register file completes once, intact, and its answer is dropped

rst_sym_n
~~~~~~~~~

Let ``P`` be the first clk_sym edge at which ``rst_sym_n`` is sampled low. At edge ``P + 2`` the reset begins: the
divider counter is cleared, so that edge has phase 0. The divided clocks rise at it only if it was already one of their
edges, so no divided cycle is cut short. From ``P + 3`` the clk_sym registers of the read path that have a reset are
held in it, and the clk_half and clk_qtr ones from the second edge of their clock at or after ``P + 2``. ``llr_valid``
is low from edge ``P + 3``, and pairs sampled from ``P`` on never reach the LLR port. Let ``X`` be the first edge at
which ``rst_sym_n`` is sampled high again. The reset ends at ``E0``, the first edge at or after ``X + 2`` with divider
phase 0, and the first pair that can be accepted is the one sampled at ``E0 + 1``. The minimum low time covers the
synchronizer, two clk_qtr edges and the ring node's view of the reset. Statistics and coefficient memories keep their
contents, and a record in flight when the reset begins may go uncounted.

The divider counter has no reset of its own and starts at any value at power-up, which serves every phase equally. A
four-state simulation must therefore sample ``rst_sym_n`` high at one clk_sym edge before the first reset, or the counter
stays unknown.

rst_wr_n
~~~~~~~~

From the second clk_wr edge after ``rst_wr_n`` is sampled low, both stages hold 0 and ``wr_out`` is 0. With ``X`` the
first edge at which ``rst_wr_n`` is sampled high, ``wr_in`` is accepted from edge ``X + 2`` and appears on ``wr_out`` two
cycles later.

rst_ring_n
~~~~~~~~~~

From the second clk_ring edge after ``rst_ring_n`` is sampled low, the forwarding line is empty and
``ring_out_valid`` is low, so a frame being forwarded is cut short and the next node discards it. The address and data
held for the register file are not reset and change only when a new request is made, so a request that the register
file has already seen is executed intact. With ``X`` the first clk_ring edge at which ``rst_ring_n`` is sampled high,
the node samples and forwards ``ring_in_*`` from edge ``X + 2``, so a low cycle at ``X + 2`` lets a frame start at
``X + 3``, and a first byte at ``X + 1`` or ``X + 2`` starts none. The node makes no request until the acknowledge of
an earlier one has fallen.

Read path reset seen from the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The node sees the read path's reset through a two-flop synchronizer on clk_ring. From then until the reset ends it
answers a request with 0x03 and does not start the handshake. A request that it made earlier is answered with its
status if the register file executes it before its own reset acts, because the acknowledge has no reset, and with
0x03 when its frame needs the answer otherwise. After the reset the register file accepts no request until it has
seen the request line low, so a request made before the reset is never executed afterwards. A handshake that the
reset cuts ends, at the latest, when the node sees the reset end, and a request from the third clk_ring edge after
that is accepted.

Scan
----

In shift mode ``scan_en`` is high and every clock port runs at 100 MHz. There are 16 chains from ``scan_in[i]`` to
``scan_out[i]``: chains 0 to 13 on the clk_sym family, 14 on clk_wr and 15 on clk_ring. Within a chain each of clk_sym,
clk_half and clk_qtr forms one segment. ``scan_en`` drives the test enable of both divider clock gates, so the divided
domains shift on clk_sym, and forces the memory enables off. The kit's scan flops have only an inverted output, so a
chain may invert its data between flops; the number of inversions of each chain is listed with the netlist.
