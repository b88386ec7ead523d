--- a/rtl/pdnp_sram_coef.sv
+++ b/rtl/pdnp_sram_coef.sv
@@ -8,9 +8,27 @@
   output logic [63:0] rd_out
 );
 
+  logic enable;
+  logic gated_clk;
+
+  assign enable = ce_in && !scan_en;
+
+  // The memory's clock gate: the memory sees a clock edge exactly in the cycles in which its chip
+  // enable is high, and its read data holds otherwise. scan_en opens the gate in shift, as for the
+  // divider gates. The gate takes the enable ahead of the scan_en mask, which is the same in every
+  // functional cycle, because the timer holds a gate with a constant enable shut whatever its test
+  // enable, and the memory would go untimed in shift. The layout sizes the gate to the drive of the
+  // buffer that it replaces.
+  pdnp_icg u_clock_gate (
+    .CLK(clk),
+    .ENA(ce_in),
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
