Hold at the sample inputs after the clock tree
==============================================

The first clock tree stage (``make cts``, commit 1bd0946, 8 conditions) met setup with 27 ps to spare, but hold repair
stopped with the worst hold slack at -41.6 ps. The repair reported that it found no room in the rows for more hold
cells, and the worst path was::

    Startpoint: smp_data[10] (input port clocked by clk_sym)
    Endpoint: u_frontend/input_pair[10]$_DFF_P_
    Corner: shift_SS
      201.54  input external delay (reference pin at the mean arrival, early)
      219.43  data arrival time
      260.97  data required time (capture clock 240.43 late, 8.00 uncertainty, 12.54 hold)
      -41.55  slack (VIOLATED)

The capture register sits at the mean arrival, so the miss is the spread between the early and the late arrival of
the same tree (about 38 ps at SS) plus the uncertainty and the hold time. Every input port has a minimum delay of 0,
so all of them need about four hold buffers, and those buffers join the fence of the register that they feed. The
sample register fence was sized for its registers alone at 40% density, a strip of 2 by 4.9 um, and it was 90% full
once the port buffers were in. Hold repair found no room there and gave up on the whole design, which also left 288
pass-through endpoints (about 7 ps short) unrepaired.

The edge fences (samples, ring, LLRs, clock generation) now reserve room for a port buffer and four hold buffers
for each register before they are sized at 40%. The two pass-through bands had room already.

.. list-table::
   :header-rows: 1

   * - Run
     - Sample fence
     - Hold buffers
     - Worst setup (SS)
     - Worst hold
   * - cts1, fences for the registers alone
     - 9.7 um2, 90% full
     - 809
     - +27.1 ps
     - -41.6 ps (shift_SS)
   * - cts2, room for port and hold buffers
     - 21.6 um2, 27% full before the tree
     - 1,131
     - +27.8 ps
     - +10.0 ps (func_FF and shift_FF)

In cts2 the memories still hung on the nearest leaf nets of clk_qtr, which ``cts3`` records.
