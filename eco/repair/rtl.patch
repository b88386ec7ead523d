Repair of release 1.2 (release 1.5): the ring node's answer slots, the LMS engine's step shifts and the release end
term. Applied in the repair's copy after eco/llr_limit/rtl.patch, eco/llr_limit/bench.patch and
eco/power_recovery/rtl.patch.

- rtl/pdnp_ring.sv: four answer slots, handed out in turn at each request event (accepted or refused) rather than
  two at every frame start, so that a slot stays with its frame until the frame's last tagged byte has left the
  forwarding line for every frame length from 1 to 8 bytes. Events are at least 4 clk_ring cycles apart and a read's
  status byte is filled 15 cycles after its event, so a slot comes round again only after its frame is done with it.
- rtl/pdnp_lms.sv: the high bits of mu_ivar are registered with the stage-2 increments, so that dP1, dP2, dB and dV
  of a record all use LMS_STEP as it stands just before the record's edge H + 4.
- rtl/pdnp_sova.sv: the end term includes the held reliability of every end state whose survivor agrees with the
  hard decision (its distance plus that reliability, at most 31), and the best state's own reliability through the
  same minimum, since its distance is 0. The separate best-row select and its register are gone; latency and
  release timing are unchanged.

diff --git a/rtl/pdnp_lms.sv b/rtl/pdnp_lms.sv
index b555f84..23502c9 100644
--- a/rtl/pdnp_lms.sv
+++ b/rtl/pdnp_lms.sv
@@ -179,8 +179,9 @@ module pdnp_lms
   end
 
   // stage 2: scaled square and increments
-  // the variance step is shifted by the low bits of mu_ivar here and by the high bits
-  // in stage 3, to keep the square, the scale and the whole shift out of one stage
+  // the variance step is shifted by the low bits of mu_ivar here and by the high bits in stage 3, to keep the
+  // square, the scale and the whole shift out of one stage, and the high bits are registered with the increments
+  // so that one value of mu_ivar serves the whole shift
   logic [1:0][14:0] square;
   logic [1:0][22:0] scaled;
   logic [1:0][5:0] metric;
@@ -211,6 +212,7 @@ module pdnp_lms
   logic stage3_valid_q;
   logic [1:0][CONDITION_BITS-1:0] stage3_condition_q;
   increment_t [1:0][3:0] stage3_increment_q;
+  logic [1:0] stage3_ivar_shift_q;
 
   always_ff @(posedge clk_half) begin
     if (rst_half) begin
@@ -223,6 +225,7 @@ module pdnp_lms
   always_ff @(posedge clk_half) begin
     stage3_condition_q <= stage2_condition_q;
     stage3_increment_q <= increment;
+    stage3_ivar_shift_q <= mu_ivar[3:2];
   end
 
   // stage 3: one write per condition, both increments when the samples share it
@@ -241,7 +244,7 @@ module pdnp_lms
       base[s] = select_set(shadow, stage3_condition_q[s]);
       base_field[s] = {base[s].var_inv, base[s].bias, base[s].p2, base[s].p1};
       for (int f = 0; f < 4; f++) begin
-        own[s][f] = (f == 3) ? stage3_increment_q[s][f] >>> {mu_ivar[3:2], 2'b00} : stage3_increment_q[s][f];
+        own[s][f] = (f == 3) ? stage3_increment_q[s][f] >>> {stage3_ivar_shift_q, 2'b00} : stage3_increment_q[s][f];
       end
     end
     for (int s = 0; s < 2; s++) begin
diff --git a/rtl/pdnp_ring.sv b/rtl/pdnp_ring.sv
index 3972795..30180de 100644
--- a/rtl/pdnp_ring.sv
+++ b/rtl/pdnp_ring.sv
@@ -17,6 +17,7 @@ module pdnp_ring (
 );
 
   localparam int DEPTH = 12;
+  localparam int SLOTS = 4;
   localparam logic [3:0] COMMAND_READ = 4'd1;
   localparam logic [3:0] COMMAND_WRITE = 4'd2;
   localparam logic [1:0] DONE = 2'd1;
@@ -60,7 +61,7 @@ module pdnp_ring (
   logic [DEPTH-2:1] tag_data_q;
   logic [DEPTH-2:1] tag_status_q;
   logic [DEPTH-2:1][1:0] tag_index_q;
-  logic [DEPTH-2:1] tag_slot_q;
+  logic [DEPTH-2:1][1:0] tag_slot_q;
   logic [7:0] out_data;
 
   // frame position of the byte in stage 0
@@ -70,7 +71,6 @@ module pdnp_ring (
   logic [2:0] position_q;
   logic ours_q;
   logic read_q;
-  logic slot_q;
   logic start;
   logic follow;
   logic [2:0] position;
@@ -87,6 +87,27 @@ module pdnp_ring (
   assign read_event = follow && ours_q && read_q && position == 3'd2;
   assign write_event = follow && ours_q && !read_q && position == 3'd7;
 
+  // request handshake
+  state_t state_q;
+  logic [1:0] pending_slot_q;
+  logic request_event;
+  logic busy;
+  logic accept;
+  logic refuse;
+
+  assign request_event = read_event || write_event;
+  assign busy = state_q != IDLE || acknowledge_seen;
+  assign accept = request_event && !in_reset_seen && !busy;
+  assign refuse = request_event && (in_reset_seen || busy);
+
+  // a slot is handed out in turn at each request event, and it is free again when it comes round, since events
+  // are at least 4 cycles apart and a read's status byte, the last to use its slot, is filled 15 cycles after it
+  logic [1:0] next_slot_q;
+  logic [1:0] frame_slot_q;
+  logic [1:0] slot;
+
+  assign slot = request_event ? next_slot_q : frame_slot_q;
+
   // a frame starts only after a low cycle sampled out of reset
   always_ff @(posedge clk_ring) begin
     if (rst) begin
@@ -96,7 +117,8 @@ module pdnp_ring (
       position_q <= '0;
       ours_q <= 1'b0;
       read_q <= 1'b0;
-      slot_q <= 1'b0;
+      next_slot_q <= '0;
+      frame_slot_q <= '0;
     end else begin
       live_q <= 1'b1;
       gap_q <= live_q && !line_valid_q[0];
@@ -106,44 +128,38 @@ module pdnp_ring (
         ours_q <= line_data_q[0][7:4] == ring_node_id
                   && (line_data_q[0][3:0] == COMMAND_READ || line_data_q[0][3:0] == COMMAND_WRITE);
         read_q <= line_data_q[0][3:0] == COMMAND_READ;
-        slot_q <= !slot_q;
+      end
+      if (request_event) begin
+        next_slot_q <= next_slot_q + 2'd1;
+        frame_slot_q <= next_slot_q;
       end
     end
   end
 
-  // answer slots, one for each of two frames in the line
-  logic [1:0] slot_full_q;
-  logic [1:0] slot_done_q;
-  logic [1:0][1:0] slot_status_q;
-  logic [1:0][31:0] slot_data_q;
+  // answer slots
+  logic [SLOTS-1:0] slot_full_q;
+  logic [SLOTS-1:0] slot_done_q;
+  logic [SLOTS-1:0][1:0] slot_status_q;
+  logic [SLOTS-1:0][31:0] slot_data_q;
   logic expire;
-  logic out_slot;
+  logic [1:0] out_slot;
 
   assign out_slot = tag_slot_q[DEPTH-2];
   assign expire = (tag_status_q[DEPTH-2] || (tag_data_q[DEPTH-2] && tag_index_q[DEPTH-2] == 2'd0))
                   && !slot_done_q[out_slot];
 
-  // request handshake
-  state_t state_q;
-  logic pending_slot_q;
-  logic request_event;
-  logic busy;
-
-  assign request_event = read_event || write_event;
-  assign busy = state_q != IDLE || acknowledge_seen;
-
   always_ff @(posedge clk_ring) begin
     if (rst) begin
       state_q <= IDLE;
       request <= 1'b0;
-      pending_slot_q <= 1'b0;
+      pending_slot_q <= '0;
     end else begin
       case (state_q)
         IDLE: begin
-          if (request_event && !in_reset_seen && !busy) begin
+          if (accept) begin
             state_q <= WAIT_ACKNOWLEDGE;
             request <= 1'b1;
-            pending_slot_q <= slot_q;
+            pending_slot_q <= next_slot_q;
           end
         end
         WAIT_ACKNOWLEDGE: begin
@@ -163,7 +179,7 @@ module pdnp_ring (
 
   // held for the register file, loaded only for a new request
   always_ff @(posedge clk_ring) begin
-    if (state_q == IDLE && request_event && !in_reset_seen && !busy) begin
+    if (accept) begin
       request_write <= write_event;
       if (write_event) begin
         request_address <= {line_data_q[6], line_data_q[5]};
@@ -183,23 +199,24 @@ module pdnp_ring (
       slot_status_q <= '0;
       slot_data_q <= '0;
     end else begin
-      for (int s = 0; s < 2; s++) begin
-        if (start && slot_q != 1'(s)) begin
+      for (int s = 0; s < SLOTS; s++) begin
+        if (accept && next_slot_q == 2'(s)) begin
           slot_full_q[s] <= 1'b0;
           slot_done_q[s] <= 1'b0;
-        end else if (expire && out_slot == 1'(s)) begin
-          slot_done_q[s] <= 1'b1;
-          slot_status_q[s] <= ERROR;
-        end else if (request_event && slot_q == 1'(s) && (in_reset_seen || busy)) begin
+        end else if (refuse && next_slot_q == 2'(s)) begin
+          slot_full_q[s] <= 1'b0;
           slot_done_q[s] <= 1'b1;
           slot_status_q[s] <= in_reset_seen ? ERROR : REFUSED;
-        end else if (state_q == WAIT_ACKNOWLEDGE && acknowledge_seen && pending_slot_q == 1'(s)
+        end else if (expire && out_slot == 2'(s)) begin
+          slot_done_q[s] <= 1'b1;
+          slot_status_q[s] <= ERROR;
+        end else if (state_q == WAIT_ACKNOWLEDGE && acknowledge_seen && pending_slot_q == 2'(s)
                      && !slot_done_q[s]) begin
           slot_done_q[s] <= 1'b1;
           slot_status_q[s] <= answer_status;
           slot_data_q[s] <= answer_data;
         end
-        if (mark_status && slot_q == 1'(s)) begin
+        if (mark_status && slot == 2'(s)) begin
           slot_full_q[s] <= 1'b1;
         end
       end
@@ -233,7 +250,7 @@ module pdnp_ring (
       tag_data_q <= {tag_data_q[DEPTH-3:1], mark_data};
       tag_status_q <= {tag_status_q[DEPTH-3:1], mark_status};
       tag_index_q <= {tag_index_q[DEPTH-3:1], 2'(position - 3'd3)};
-      tag_slot_q <= {tag_slot_q[DEPTH-3:1], slot_q};
+      tag_slot_q <= {tag_slot_q[DEPTH-3:1], slot};
     end
   end
 
diff --git a/rtl/pdnp_sova.sv b/rtl/pdnp_sova.sv
index b6743c4..8d24f93 100644
--- a/rtl/pdnp_sova.sv
+++ b/rtl/pdnp_sova.sv
@@ -52,13 +52,12 @@ module pdnp_sova
   logic [DEPTHS-2:0] age_valid;
   logic [DEPTHS-1:0] depth;
   logic [NUM_STATES-1:0][1:0] column;
-  logic [WINDOW_BITS-1:2][DELTA_BITS-1:0] best_row;
+  logic [NUM_STATES-1:0][1:0][DELTA_BITS-1:0] held;
+  logic [NUM_STATES-1:0][1:0][DELTA_BITS-1:0] agreeing;
   logic [1:0] hard_next;
-  logic [1:0][DELTA_BITS-1:0] bit_reliability_next;
   logic [1:0][DELTA_BITS-1:0] end_term_next;
   logic release_valid;
   logic [1:0] hard;
-  logic [1:0][DELTA_BITS-1:0] bit_reliability;
   logic [1:0][DELTA_BITS-1:0] end_term;
   logic [1:0][LLR_BITS-1:0] llr_next;
 
@@ -175,6 +174,9 @@ module pdnp_sova
   end
 
   // bits, reliabilities and end terms at the release depth
+  // a state whose survivor agrees with the hard decision still holds a disagreeing path at its distance plus its
+  // reliability, and the best state, at a distance of 0, gives its own reliability, so one minimum over all eight
+  // states is the magnitude
   always_comb begin
     for (int s = 0; s < NUM_STATES; s++) begin
       column[s] = '0;
@@ -182,11 +184,14 @@ module pdnp_sova
         column[s][0] |= depth[n] & survivor[s][2 * n + 1];
         column[s][1] |= depth[n] & survivor[s][2 * n];
       end
-    end
-    for (int q = 2; q < WINDOW_BITS; q++) begin
-      best_row[q] = '0;
-      for (int s = 0; s < NUM_STATES; s++) begin
-        best_row[q] |= reliability[s][q] & {DELTA_BITS{best[s]}};
+      for (int b = 0; b < 2; b++) begin
+        logic [DELTA_BITS:0] sum;
+        held[s][b] = depth[0] ? CERTAIN : '0;
+        for (int n = 1; n < DEPTHS; n++) begin
+          held[s][b] |= reliability[s][2 * n + 1 - b] & {DELTA_BITS{depth[n]}};
+        end
+        sum = {1'b0, relative[s]} + {1'b0, held[s][b]};
+        agreeing[s][b] = sum[DELTA_BITS] ? CERTAIN : sum[DELTA_BITS-1:0];
       end
     end
     for (int b = 0; b < 2; b++) begin
@@ -194,13 +199,9 @@ module pdnp_sova
       logic [NUM_STATES-1:0][DELTA_BITS-1:0] against_zero;
       hard_next[b] = |(best & {column[7][b], column[6][b], column[5][b], column[4][b],
                                column[3][b], column[2][b], column[1][b], column[0][b]});
-      bit_reliability_next[b] = depth[0] ? CERTAIN : '0;
-      for (int n = 1; n < DEPTHS; n++) begin
-        bit_reliability_next[b] |= best_row[2 * n + 1 - b] & {DELTA_BITS{depth[n]}};
-      end
       for (int s = 0; s < NUM_STATES; s++) begin
-        against_one[s] = column[s][b] ? CERTAIN : relative[s];
-        against_zero[s] = column[s][b] ? relative[s] : CERTAIN;
+        against_one[s] = column[s][b] ? agreeing[s][b] : relative[s];
+        against_zero[s] = column[s][b] ? relative[s] : agreeing[s][b];
       end
       end_term_next[b] = hard_next[b] ? least_of_eight(against_one) : least_of_eight(against_zero);
     end
@@ -216,7 +217,6 @@ module pdnp_sova
 
   always_ff @(posedge clk) begin
     hard <= hard_next;
-    bit_reliability <= bit_reliability_next;
     end_term <= end_term_next;
   end
 
@@ -224,7 +224,7 @@ module pdnp_sova
   always_comb begin
     for (int b = 0; b < 2; b++) begin
       logic [DELTA_BITS-1:0] magnitude;
-      magnitude = lesser(lesser(bit_reliability[b], end_term[b]), llr_limit);
+      magnitude = lesser(end_term[b], llr_limit);
       llr_next[b] = hard[b] ? LLR_BITS'(magnitude) : -LLR_BITS'(magnitude);
     end
   end
