Release 1.6: the ring node's handshake after a read path reset. Applied in its copy after the patches of release
1.5 (eco/llr_limit/rtl.patch, eco/llr_limit/bench.patch, eco/power_recovery/rtl.patch, eco/repair/rtl.patch and
eco/repair/bench.patch).

- rtl/pdnp_ring.sv: after its reset the register file acknowledges no request until it has seen the request line
  low, so a handshake that the read path reset cuts can no longer be acknowledged. The node now gives such a
  handshake up when it sees the reset end (the synchronized read path reset falling, one more register), drops the
  request line and marks the request's answer slot 0x03 if no answer came, so the next request is accepted as the
  spacing rule gives. A handshake given up earlier, when its frame's first data byte or status byte leaves, is
  unchanged.

--- a/rtl/pdnp_ring.sv
+++ b/rtl/pdnp_ring.sv
@@ -34,6 +34,8 @@
   logic rst;
   logic acknowledge_seen;
   logic in_reset_seen;
+  logic in_reset_q;
+  logic reset_end;
 
   pdnp_sync u_sync_reset (
     .clk(clk_ring),
@@ -55,6 +57,17 @@
 
   assign rst = !reset_n;
 
+  // the read path reset as the node saw it one cycle earlier, so that the node sees the reset end
+  always_ff @(posedge clk_ring) begin
+    if (rst) begin
+      in_reset_q <= 1'b0;
+    end else begin
+      in_reset_q <= in_reset_seen;
+    end
+  end
+
+  assign reset_end = in_reset_q && !in_reset_seen;
+
   // forwarding line: stage 0 samples the port, stage 11 drives it
   logic [DEPTH-1:0] line_valid_q;
   logic [DEPTH-1:0][7:0] line_data_q;
@@ -162,8 +175,10 @@
             pending_slot_q <= next_slot_q;
           end
         end
+        // after its reset the register file acknowledges no request until it has seen the request line low, so a
+        // handshake still waiting when the node sees the read path reset end is given up then
         WAIT_ACKNOWLEDGE: begin
-          if (acknowledge_seen || slot_done_q[pending_slot_q]) begin
+          if (acknowledge_seen || slot_done_q[pending_slot_q] || reset_end) begin
             state_q <= WAIT_RELEASE;
             request <= 1'b0;
           end
@@ -190,8 +205,8 @@
     end
   end
 
-  // a handshake cut by a read path reset is given up when its answer is due, and the
-  // first data byte of a read or the status byte of a write then leaves as an error
+  // a handshake cut by a read path reset is given up when its answer is due or when the node sees the reset end,
+  // whichever comes first, and the first data byte of a read or the status byte of a write then leaves as an error
   always_ff @(posedge clk_ring) begin
     if (rst) begin
       slot_full_q <= '0;
@@ -215,6 +230,9 @@
           slot_done_q[s] <= 1'b1;
           slot_status_q[s] <= answer_status;
           slot_data_q[s] <= answer_data;
+        end else if (state_q == WAIT_ACKNOWLEDGE && reset_end && pending_slot_q == 2'(s) && !slot_done_q[s]) begin
+          slot_done_q[s] <= 1'b1;
+          slot_status_q[s] <= ERROR;
         end
         if (mark_status && slot == 2'(s)) begin
           slot_full_q[s] <= 1'b1;
