--- a/rtl/pdnp_sram_coef.sv
+++ b/rtl/pdnp_sram_coef.sv
@@ -8,9 +8,25 @@
   output logic [63:0] rd_out
 );
 
+  logic enable;
+  logic gated_clk;
+
+  assign enable = ce_in && !scan_en;
+
+  // The memory's clock gate: the memory sees a clock edge exactly in the cycles in which its chip
+  // enable is high, and its read data holds otherwise. scan_en opens the gate in shift, as for the
+  // divider gates, so that the memory's clock stays timed there. The layout sizes the gate to the
+  // drive of the buffer that it replaces.
+  pdnp_icg u_clock_gate (
+    .CLK(clk),
+    .ENA(enable),
+    .SE(scan_en),
+    .GCLK(gated_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk(clk),
-    .ce_in(ce_in && !scan_en),
+    .clk(gated_clk),
+    .ce_in(enable),
     .we_in(we_in),
     .addr_in(addr_in),
     .wd_in(wd_in),
