Release 1.6: the bench for the ring node's handshake after a read path reset. Applied in its copy after
eco/ring_reset/rtl.patch.

- tb/pdnp_tb.sv: run test=resets ends with ring_handshake_reset_sweep. A 3-byte read, whose frame has no byte for the
  answer, is cut by a read path reset from about 10 ns before its request to 14 ns after it, and a read whose request
  comes 10 to 13 clk_ring edges after the reset ends must be executed at its first try. Frames of 4 to 8 bytes, reads
  and writes, follow at twelve reset phases, and 8-byte reads and writes and 3-byte reads under resets of 200 and 350
  clk_sym cycles, which outlast the frame, so that the handshake is given up as its answer leaves. The sweep fails if
  no handshake was cut, or if no read or write was answered 0x03 while the long reset was low. On the RTL of release
  1.5 the first following read is answered 0x02.
- tb/pdnp_tb.sv: the cases are read from this level's copy.

--- a/tb/pdnp_tb.sv
+++ b/tb/pdnp_tb.sv
@@ -1188,8 +1188,8 @@
   task automatic load_cases(input string name, output bit loaded);
     string base;
     int count;
-    // the cases regenerated for the repair exist only in its copy, which the sign-off reads from the project root
-    base = {"build/repair/tests/cases/", name};
+    // the cases of this level exist only in its copy, which the sign-off reads from the project root
+    base = {"build/ring_reset/tests/cases/", name};
     for (int k = 0; k < 8192; k++) begin
       in_mem[k] = '0;
       out_mem[k] = '0;
@@ -2104,6 +2104,279 @@
       fail($sformatf("ring reset sweep: %0d of 17 writes landed", landed));
   endtask
 
+  // read path reset within the handshake of a ring request
+
+  localparam int CUT_RESET_CYCLES = 48;
+  localparam int CUT_FOLLOW_EDGES = 10;
+  localparam logic [31:0] CUT_COEFMEM_LOW = 32'h1357_9bdf;
+  localparam logic [31:0] CUT_COEFMEM_HIGH = 32'h2468_ace0;
+  localparam int CUT_COEFMEM_WORD = 37;
+  localparam int LONG_COEFMEM_WORD = 100;
+
+  // closes the memory request of a frame without a status byte, and tells whether the register file executed it
+  task automatic close_cut_request(input int id, output bit executed);
+    executed = 0;
+    take_accesses();
+    foreach (memory_requests[k]) begin
+      if (memory_requests[k].frame != id || !memory_requests[k].open)
+        continue;
+      memory_requests[k].open = 0;
+      memory_requests[k].answered = sym_rise;
+      memory_requests[k].done = memory_requests[k].seen > 0;
+      executed = memory_requests[k].done;
+    end
+  endtask
+
+  // one frame with rst_sym_n low for reset_cycles from offset clk_sym cycles after the clk_ring edge e of its
+  // request (for a write the edge after its status byte), then a read whose request comes follow clk_ring edges
+  // after the reset ends, or at edge e + after_request when that is above 0, and which must be done at the first try.
+  // cut is 1 when the register file did not execute the frame's request, 0 when it did, -1 when the bench cannot tell.
+  // in_reset is 1 when an 8-byte frame came back 03 and its first read data byte or its status byte had left the
+  // node while rst_sym_n was still low
+  task automatic cut_handshake_round(input logic [63:0] bytes, input int count, input logic [31:0] first_value,
+                                     input int offset, input int follow, input int after_request,
+                                     input logic [15:0] next_address, input logic [31:0] next_value,
+                                     input int reset_cycles, output int cut, output bit next_done,
+                                     output real fall_ns, output bit in_reset);
+    logic [63:0] back;
+    logic [7:0] valids;
+    logic [7:0] status;
+    int id;
+    int next_id;
+    int request_edges;
+    int e_edge;
+    int next_request;
+    int end_edge;
+    int release_edge;
+    int answer_edge;
+    real e_ns;
+    bit is_read;
+    bit observed;
+    bit executed;
+    is_read = bytes[59:56] == READ;
+    request_edges = is_read ? 3 : 8;
+    observed = count >= 3 && count < 8 && is_read && bytes[55:50] == 6'h08;
+    cut = -1;
+    in_reset = 0;
+    @(posedge clk_ring);
+    ring_push(bytes, count, id);
+    if (observed)
+      open_memory_request(id, bytes);
+    ring_idle(1);
+    while (frame_start[id%256] < 0)
+      @(posedge clk_ring);
+    e_edge = frame_start[id%256] + request_edges;
+    e_ns = $realtime + request_edges * RING_PERIOD;
+    repeat (int'(request_edges * RING_PERIOD / period_ns) + offset)
+      @(posedge clk_sym);
+    sym_hold = reset_cycles;
+    fall_ns = $realtime + period_ns / 2.0 - e_ns;
+    @(posedge clk_sym);
+    while (sym_low || sym_hold > 0)
+      @(posedge clk_sym);
+    release_edge = ring_edge;
+    sym_wait(sym_e0);
+    @(posedge clk_ring);
+    end_edge = ring_edge;
+    next_request = after_request > 0 ? e_edge + after_request : end_edge + follow;
+    if (end_edge > next_request - 4)
+      fail($sformatf("ring handshake reset: the reset ends at clk_ring edge %0d, after the read due at edge %0d",
+                     end_edge, next_request));
+    ring_wait(next_request - 4);
+    ring_push(frame_bytes(READ, next_address, $urandom), 8, next_id);
+    ring_idle(1);
+
+    // the cut frame's own answer, when it has a status byte
+    if (count == 8) begin
+      ring_collect(id, 8, back, valids);
+      status = back[7:0];
+      check_answer(bytes[59:56], bytes[55:40], status, back[39:8]);
+      if (valids != 8'hff || !(status == DONE || status == ERROR) ||
+          (is_read && status == DONE && back[39:8] !== first_value))
+        fail($sformatf("%s of %04h with a read path reset %0.1f ns from its request: status %02h data %08h, %s %b",
+                       is_read ? "read" : "write", bytes[55:40], fall_ns, status, back[39:8], "valid bytes", valids));
+      cut = status == DONE ? 0 : 1;
+      answer_edge = frame_start[id%256] + RING_DELAY + (is_read ? 3 : 7);
+      in_reset = status == ERROR && answer_edge < release_edge;
+    end
+
+    ring_collect(next_id, 8, back, valids);
+    if (frame_start[next_id%256] + 3 != next_request)
+      fail($sformatf("ring handshake reset: read request at clk_ring edge %0d, planned at %0d",
+                     frame_start[next_id%256] + 3, next_request));
+    next_done = valids == 8'hff && back[7:0] == DONE && back[39:8] === next_value;
+    if (!next_done)
+      fail($sformatf("read of %04h at clk_ring edge %0d: status %02h data %08h, expected 01 data %08h; %s",
+                     next_address, next_request, back[7:0], back[39:8], next_value,
+                     $sformatf("read path reset %0.1f ns from the request at edge %0d of %0d-byte frame %016h, %s %0d",
+                               fall_ns, e_edge, count, bytes, "reset end at edge", end_edge)));
+    if (observed) begin
+      close_cut_request(id, executed);
+      cut = executed ? 0 : 1;
+    end
+  endtask
+
+  // read path reset at every phase of the handshake of a 3-byte read, whose frame has no byte for the answer, then
+  // the same for frames of 4 to 8 bytes: after the reset the node must accept the next request
+  task automatic ring_handshake_reset_sweep();
+    logic [15:0] targets [3];
+    logic [31:0] values [3];
+    logic [63:0] frame;
+    logic [31:0] first_value;
+    int counts [7];
+    int phases [6];
+    int round;
+    int cut;
+    int count;
+    int cut_rounds;
+    int executed_rounds;
+    int done_reads;
+    int frames;
+    real fall_ns;
+    real first_fall;
+    real last_fall;
+    bit next_done;
+    bit in_reset;
+    string outcomes;
+    targets = '{ADDR_LMS_STEP, ADDR_LLR_LIMIT, ADDR_ID};
+    values = '{LMS_STEP_RESET, LLR_LIMIT_RESET, ID_VALUE};
+    counts = '{4, 5, 6, 7, 6, 8, 8};
+    phases = '{-9, -4, 1, 5, 9, 13};
+
+    // a coefficient memory word of known contents, for the 8-byte reads
+    ring_write(coefmem_address(1, CUT_COEFMEM_WORD, 0), CUT_COEFMEM_LOW, DONE);
+    ring_write(coefmem_address(1, CUT_COEFMEM_WORD, 1), CUT_COEFMEM_HIGH, DONE);
+    ring_read(coefmem_address(1, CUT_COEFMEM_WORD, 0), CUT_COEFMEM_LOW, DONE);
+
+    // the case as first seen: a 3-byte read of LLR_LIMIT, the reset from about 10 ns before its request, and a read
+    // of LMS_STEP whose request comes 20 clk_ring edges after
+    cut_handshake_round({NODE, READ, ADDR_LLR_LIMIT, 40'h0}, 3, 32'h0, -10, 0, 20, ADDR_LMS_STEP, LMS_STEP_RESET,
+                        CUT_RESET_CYCLES, cut, next_done, fall_ns, in_reset);
+    done_reads = int'(next_done);
+
+    // 3-byte reads of a coefficient memory word, which the memory shows when the register file executes them
+    cut_rounds = 0;
+    executed_rounds = 0;
+    outcomes = "?";
+    round = 0;
+    for (int offset = -11; offset <= 14; offset++) begin
+      frame = {NODE, READ, coefmem_address(round % 2, 64 + round, round % 2), 40'h0};
+      cut_handshake_round(frame, 3, 32'h0, offset, CUT_FOLLOW_EDGES + round % 4, 0, targets[round%3],
+                          values[round%3], CUT_RESET_CYCLES, cut, next_done, fall_ns, in_reset);
+      if (round == 0)
+        first_fall = fall_ns;
+      last_fall = fall_ns;
+      cut_rounds += int'(cut == 1);
+      executed_rounds += int'(cut == 0);
+      outcomes = {outcomes, cut == 1 ? "c" : "x"};
+      done_reads += int'(next_done);
+      round++;
+    end
+    $display("ring handshake reset sweep: %0d 3-byte reads, reset from %0.1f to %0.1f ns around the request, %s",
+             round + 1, first_fall, last_fall,
+             $sformatf("%0d cut, %0d executed first, 1 not seen (%s), %0d of %0d following reads done", cut_rounds,
+                       executed_rounds, outcomes, done_reads, round + 1));
+    if (cut_rounds == 0)
+      fail("ring handshake reset sweep: no handshake was cut by the reset");
+
+    // reads of 4 to 7 bytes, a 6-byte write that makes no request, and an 8-byte read and write, at several phases
+    cut_rounds = 0;
+    executed_rounds = 0;
+    done_reads = 0;
+    frames = 0;
+    foreach (phases[p]) begin
+      foreach (counts[k]) begin
+        count = counts[k];
+        first_value = 32'h0;
+        if (k == 4 || k == 6) begin
+          frame = frame_bytes(WRITE, ADDR_LMS_STEP, 32'h0000_0123 + 32'(frames));
+        end else begin
+          frame = frame_bytes(READ, coefmem_address(1, count == 8 ? CUT_COEFMEM_WORD : 80 + frames, 0), $urandom);
+          first_value = CUT_COEFMEM_LOW;
+        end
+        cut_handshake_round(frame, count, first_value, phases[p] + k % 2, CUT_FOLLOW_EDGES + frames % 4, 0,
+                            targets[frames%3], values[frames%3], CUT_RESET_CYCLES, cut, next_done, fall_ns, in_reset);
+        cut_rounds += int'(cut == 1);
+        executed_rounds += int'(cut == 0);
+        done_reads += int'(next_done);
+        frames++;
+      end
+    end
+    $display("ring handshake reset frames: %0d frames of 4 to 8 bytes at %0d reset phases, %s", frames,
+             2 * $size(phases), $sformatf("%0d requests cut, %0d executed first, %0d of %0d following reads done",
+                                          cut_rounds, executed_rounds, done_reads, frames));
+    if (cut_rounds == 0)
+      fail("ring handshake reset frames: no handshake was cut by the reset");
+
+    ring_handshake_long_reset(targets, values);
+  endtask
+
+  // read path reset that outlasts the frame, so that a cut handshake is given up as its answer leaves the node and
+  // before the node sees the reset end, for 8-byte reads and coefficient memory writes and a 3-byte read
+  task automatic ring_handshake_long_reset(input logic [15:0] targets [3], input logic [31:0] values [3]);
+    int lengths [2];
+    int phases [6];
+    logic [63:0] frame;
+    logic [31:0] first_value;
+    int cut;
+    int count;
+    int offset;
+    int frames;
+    int cut_rounds;
+    int executed_rounds;
+    int done_reads;
+    int reads_in_reset;
+    int writes_in_reset;
+    real fall_ns;
+    bit next_done;
+    bit in_reset;
+    bit is_read;
+    lengths = '{200, 350};
+    phases = '{-4, 0, 3, 6, 9, 12};
+    frames = 0;
+    cut_rounds = 0;
+    executed_rounds = 0;
+    done_reads = 0;
+    reads_in_reset = 0;
+    writes_in_reset = 0;
+    foreach (lengths[n]) begin
+      for (int k = 0; k <= 2 * $size(phases); k++) begin
+        count = k < 2 * $size(phases) ? 8 : 3;
+        offset = count == 8 ? phases[k/2] : phases[n+1];
+        is_read = k % 2 == 0;
+        first_value = 32'h0;
+        if (!is_read) begin
+          frame = frame_bytes(WRITE, coefmem_address(0, LONG_COEFMEM_WORD + frames, 1), $urandom);
+        end else if (count == 8) begin
+          frame = frame_bytes(READ, coefmem_address(1, CUT_COEFMEM_WORD, 0), $urandom);
+          first_value = CUT_COEFMEM_LOW;
+        end else begin
+          frame = {NODE, READ, coefmem_address(1, 90 + n, 0), 40'h0};
+        end
+        cut_handshake_round(frame, count, first_value, offset, CUT_FOLLOW_EDGES + frames % 4, 0, targets[frames%3],
+                            values[frames%3], lengths[n], cut, next_done, fall_ns, in_reset);
+        cut_rounds += int'(cut == 1);
+        executed_rounds += int'(cut == 0);
+        done_reads += int'(next_done);
+
+        // a reset that falls before the request can reach the node first, and its refusal also reads 03
+        if (in_reset && fall_ns > 0.0) begin
+          reads_in_reset += int'(is_read);
+          writes_in_reset += int'(!is_read);
+        end
+        frames++;
+      end
+    end
+    $display("ring handshake long reset: %0d frames with rst_sym_n low for %0d and %0d clk_sym cycles, %s", frames,
+             lengths[0], lengths[1],
+             $sformatf("%0d requests cut, %0d executed first, %0d reads and %0d writes answered 03 %s, %0d of %0d %s",
+                       cut_rounds, executed_rounds, reads_in_reset, writes_in_reset, "with the reset low",
+                       done_reads, frames, "following reads done"));
+    if (reads_in_reset == 0 || writes_in_reset == 0)
+      fail($sformatf("ring handshake long reset: %0d reads and %0d writes answered 03 before the reset ended",
+                     reads_in_reset, writes_in_reset));
+  endtask
+
   task automatic run_resets();
     int first_pairs;
 
@@ -2153,6 +2426,7 @@
 
     sym_reset_sweep();
     ring_reset_sweep();
+    ring_handshake_reset_sweep();
     $display("resets: %0d pairs in, %0d LLR pairs out", pairs_in, pairs_out);
   endtask
 
