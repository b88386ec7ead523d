diff --git a/design.json b/design.json
index e163fda..2d69486 100644
--- a/design.json
+++ b/design.json
@@ -19,6 +19,7 @@
     "rtl/pdnp_regs.sv",
     "rtl/pdnp_ring.sv",
     "rtl/pdnp_wr_pipe.sv",
+    "rtl/pdnp_llr_limit.sv",
     "rtl/pdnp.sv"
   ],
   "inc": [],
diff --git a/rtl/pdnp.sv b/rtl/pdnp.sv
index 75520e7..a9a30b1 100644
--- a/rtl/pdnp.sv
+++ b/rtl/pdnp.sv
@@ -58,6 +58,7 @@ module pdnp
   logic [3:0] mu_ivar;
   logic [3:0][SAMPLE_BITS-1:0] levels;
   logic [NUM_HYPOTHESES-1:0][CONDITION_BITS-1:0] condition_map;
+  logic [DELTA_BITS-1:0] llr_limit;
 
   // detector
   logic noise_valid;
@@ -116,6 +117,7 @@ module pdnp
     .decision(decision),
     .delta(delta),
     .step_samples(step_samples),
+    .llr_limit(llr_limit),
     .llr_valid(llr_valid),
     .llr_data(llr_data),
     .llr_hard(llr_hard),
@@ -247,6 +249,8 @@ module pdnp
   logic acknowledge;
   logic [1:0] answer_status;
   logic [31:0] answer_data;
+  logic llr_limit_write;
+  logic [DELTA_BITS-1:0] llr_limit_value;
 
   pdnp_regs #(
     .NUM_CONDITIONS(NUM_CONDITIONS)
@@ -269,6 +273,9 @@ module pdnp
     .mu_ivar(mu_ivar),
     .levels(levels),
     .condition_map(condition_map),
+    .llr_limit_write(llr_limit_write),
+    .llr_limit_value(llr_limit_value),
+    .llr_limit(llr_limit),
     .shadow(shadow),
     .coef_write(coef_write),
     .coef_condition(coef_condition),
@@ -292,6 +299,15 @@ module pdnp
     .statmem_read_data(statmem_read_data)
   );
 
+  // a module of its own, so that the layout can place it beside the llr output register
+  pdnp_llr_limit u_llr_limit (
+    .clk_qtr(clk_qtr),
+    .rst_qtr(rst_qtr),
+    .write(llr_limit_write),
+    .write_data(llr_limit_value),
+    .llr_limit(llr_limit)
+  );
+
   pdnp_ring u_ring (
     .clk_ring(clk_ring),
     .rst_ring_n(rst_ring_n),
diff --git a/rtl/pdnp_llr_limit.sv b/rtl/pdnp_llr_limit.sv
new file mode 100644
index 0000000..cfecb8f
--- /dev/null
+++ b/rtl/pdnp_llr_limit.sv
@@ -0,0 +1,21 @@
+module pdnp_llr_limit (
+  input  logic clk_qtr,
+  input  logic rst_qtr,
+  input  logic write,
+  input  logic [4:0] write_data,
+  output logic [4:0] llr_limit
+);
+
+  logic [4:0] limit_q;
+
+  always_ff @(posedge clk_qtr) begin
+    if (rst_qtr) begin
+      limit_q <= 5'd31;
+    end else if (write) begin
+      limit_q <= write_data;
+    end
+  end
+
+  assign llr_limit = limit_q;
+
+endmodule
diff --git a/rtl/pdnp_regs.sv b/rtl/pdnp_regs.sv
index 77ffa31..fa68776 100644
--- a/rtl/pdnp_regs.sv
+++ b/rtl/pdnp_regs.sv
@@ -22,6 +22,9 @@ module pdnp_regs
   output logic [3:0] mu_ivar,
   output logic [3:0][SAMPLE_BITS-1:0] levels,
   output logic [NUM_HYPOTHESES-1:0][CONDITION_BITS-1:0] condition_map,
+  output logic llr_limit_write,
+  output logic [4:0] llr_limit_value,
+  input  logic [4:0] llr_limit,
   input  coef_shadow_t [NUM_CONDITIONS-1:0] shadow,
   output logic coef_write,
   output logic [CONDITION_BITS-1:0] coef_condition,
@@ -48,7 +51,7 @@ module pdnp_regs
   localparam logic [1:0] DONE = 2'd1;
   localparam logic [1:0] REFUSED = 2'd2;
   localparam logic [1:0] ERROR = 2'd3;
-  localparam logic [31:0] ID_VALUE = {16'h5044, 8'h01, 8'(NUM_CONDITIONS)};
+  localparam logic [31:0] ID_VALUE = {16'h5044, 8'h02, 8'(NUM_CONDITIONS)};
   localparam logic [11:0] STEP_RESET = 12'h668;
   localparam logic [3:0][SAMPLE_BITS-1:0] LEVEL_RESET = {6'sd24, -6'sd8, 6'sd8, -6'sd24};
 
@@ -97,6 +100,7 @@ module pdnp_regs
   logic is_status;
   logic is_command;
   logic is_head;
+  logic is_llr_limit;
   logic is_level;
   logic is_map;
   logic is_coef;
@@ -113,13 +117,14 @@ module pdnp_regs
   assign is_status = address_q == 16'h0003;
   assign is_command = address_q == 16'h0004;
   assign is_head = address_q == 16'h0005;
+  assign is_llr_limit = address_q == 16'h0006;
   assign is_level = address_q[15:2] == 14'h0002;
   assign is_map = address_q[15:4] == 12'h001;
   assign is_coef = address_q[15:6] == 10'h004 && address_q[5:2] < CONDITION_BITS'(NUM_CONDITIONS);
   assign is_statmem = address_q[15:9] == 7'h08;
   assign is_coefmem = address_q[15:10] == 6'h08;
   assign known = is_id || is_ctrl || is_step || is_status || is_command || is_head || is_level || is_map || is_coef
-                 || is_statmem || is_coefmem;
+                 || is_statmem || is_coefmem || is_llr_limit;
 
   assign error = !known
                  || (write_q && (is_id || is_status || is_statmem))
@@ -254,6 +259,9 @@ module pdnp_regs
     if (is_head) begin
       read_value[6:0] = head_q;
     end
+    if (is_llr_limit) begin
+      read_value[4:0] = llr_limit;
+    end
     if (is_level) begin
       read_value[SAMPLE_BITS-1:0] = level_q[address_q[1:0]];
     end
@@ -281,6 +289,8 @@ module pdnp_regs
   assign mu_ivar = step_q[11:8];
   assign levels = level_q;
   assign condition_map = map_q;
+  assign llr_limit_write = execute && write_q && is_llr_limit;
+  assign llr_limit_value = data_q[4:0];
 
   assign coef_write = coef_write_q;
   assign coef_condition = address_q[5:2];
diff --git a/rtl/pdnp_sova.sv b/rtl/pdnp_sova.sv
index b88b677..b6743c4 100644
--- a/rtl/pdnp_sova.sv
+++ b/rtl/pdnp_sova.sv
@@ -8,6 +8,7 @@ module pdnp_sova
   input  logic [NUM_STATES-1:0][1:0] decision,
   input  logic [NUM_STATES-1:0][3:0][DELTA_BITS-1:0] delta,
   input  logic [2*SAMPLE_BITS-1:0] step_samples,
+  input  logic [DELTA_BITS-1:0] llr_limit,
   output logic llr_valid,
   output logic [2*LLR_BITS-1:0] llr_data,
   output logic [1:0] llr_hard,
@@ -223,7 +224,7 @@ module pdnp_sova
   always_comb begin
     for (int b = 0; b < 2; b++) begin
       logic [DELTA_BITS-1:0] magnitude;
-      magnitude = lesser(bit_reliability[b], end_term[b]);
+      magnitude = lesser(lesser(bit_reliability[b], end_term[b]), llr_limit);
       llr_next[b] = hard[b] ? LLR_BITS'(magnitude) : -LLR_BITS'(magnitude);
     end
   end
