`timescale 1ns / 1ps

module reset_tb;

  localparam int RESETS = 4;
  localparam int SYM_LOW = 40;
  localparam int WR_LOW = 4;
  localparam int RING_LOW = 4;

  logic clk_sym = 1'b0;
  logic clk_wr = 1'b0;
  logic clk_ring = 1'b0;

  always #0.5 clk_sym = !clk_sym;

  initial begin
    #0.2;
    forever #1.0 clk_wr = !clk_wr;
  end

  initial begin
    #0.3;
    forever #5.0 clk_ring = !clk_ring;
  end

  logic rst_sym_n = 1'b1;
  logic rst_wr_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic smp_valid = 1'b0;
  logic [11:0] smp_data = '0;
  logic [143:0] wr_in = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic llr_valid;
  logic [11:0] llr_data;
  logic [1:0] llr_hard;
  logic [143:0] wr_out;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [15:0] scan_out;

  pdnp dut (
    .clk_sym(clk_sym),
    .clk_wr(clk_wr),
    .clk_ring(clk_ring),
    .rst_sym_n(rst_sym_n),
    .rst_wr_n(rst_wr_n),
    .rst_ring_n(rst_ring_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .llr_hard(llr_hard),
    .wr_in(wr_in),
    .wr_out(wr_out),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node_id(4'h3),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // the divider gate outputs, read at their cell pins
  wire clk_half = dut.\u_clkgen/u_icg_half/u_gate .GCLK;
  wire clk_qtr = dut.\u_clkgen/u_icg_qtr/u_gate .GCLK;

  // the divider count and the clk_sym domain reset, from the complement outputs of their flops
  wire [1:0] count = ~{dut.\u_clkgen/count_q[1]$_DFF_P_ .QN, dut.\u_clkgen/count_q[0]$_DFF_P_ .QN};
  wire sym_reset = ~dut.\u_clkgen/rst_sym$_DFF_P_ .QN;

  int faults = 0;
  int unknown = 0;

  task automatic fault(input string text);
    faults++;
    if (faults <= 10)
      $display("FAIL %s (at %0.3f ns)", text, $realtime);
  endtask

  task automatic unknown_output(input string name);
    unknown++;
    if (unknown <= 10)
      $display("FAIL %s unknown after its reset (at %0.3f ns)", name, $realtime);
  endtask

  // clk_sym edges, and the edges P, X and E0 of each reset
  // The phase of an edge counts from the last clear of the divider counter at P + 2. Up to and
  // including a new clear edge the old count holds, because the gates follow the count from before it.
  int sym_edge = 0;
  int reset_p [$];
  int reset_x [$];
  int origin = -1;
  int next_clear = -1;
  int release_edge = -1;
  int misplaced = 0;
  int worst_phase = 0;
  bit rst_sym_n_before = 1'b1;
  bit check_llr = 0;
  realtime sym_rise;
  int release_e0 [$];

  // what each clk_sym edge left, for the release table
  logic [1:0] counts [$];
  logic half_rises [$];
  logic quarter_rises [$];
  logic sym_resets [$];

  always @(posedge clk_sym) begin
    int edge_index;
    int phase;
    bit half;
    bit qtr;
    edge_index = sym_edge;
    sym_edge++;
    sym_rise = $realtime;

    if (!rst_sym_n && rst_sym_n_before) begin
      reset_p.push_back(edge_index);
      next_clear = edge_index + 2;
    end
    if (rst_sym_n && !rst_sym_n_before)
      reset_x.push_back(edge_index);
    rst_sym_n_before = rst_sym_n;
    if (next_clear >= 0 && edge_index > next_clear)
      origin = next_clear;

    if (origin >= 0 && edge_index == origin + 2)
      check_llr = 1;
    if (check_llr && $isunknown({llr_valid, llr_valid ? 14'd0 : {llr_hard, llr_data}}))
      unknown_output("llr_valid, or LLR data while it is low,");

    // E0 from the LLR port, where the first pair accepted after a reset (sampled at E0 + 1) leaves 22 cycles later
    if (reset_x.size() > 0 && release_edge < 0 && llr_valid === 1'b1) begin
      release_edge = edge_index - 23;
      phase = (release_edge - origin) % 4;
      release_e0.push_back(release_edge);
      $display("CHECK reset %0d: P %0d, X %0d, E0 %0d of phase %0d", reset_x.size(), reset_p[$], reset_x[$], release_edge, phase);
      if (phase > worst_phase)
        worst_phase = phase;
      if (release_edge < reset_x[$] + 2 || release_edge > reset_x[$] + 5 || phase != 0)
        fault($sformatf("E0 %0d is not the first phase 0 edge at or after X + 2 = %0d", release_edge, reset_x[$] + 2));
    end

    #0.1;
    half = clk_half === 1'b1;
    qtr = clk_qtr === 1'b1;
    counts.push_back(count);
    half_rises.push_back(clk_half);
    quarter_rises.push_back(clk_qtr);
    sym_resets.push_back(sym_reset);
    if (origin >= 0) begin
      if ($isunknown({clk_half, clk_qtr}))
        fault($sformatf("divided clock unknown at clk_sym edge %0d", edge_index));
      phase = (edge_index - origin) % 4;
      if (half != (phase % 2 == 0) || qtr != (phase == 0)) begin
        misplaced++;
        fault($sformatf("clk_half %0d and clk_qtr %0d at clk_sym edge %0d of phase %0d", half, qtr, edge_index, phase));
      end
    end
  end

  // divided edges only at clk_sym edges
  always @(posedge clk_half)
    if (origin >= 0 && $realtime != sym_rise)
      fault("clk_half rises between clk_sym edges");
  always @(posedge clk_qtr)
    if (origin >= 0 && $realtime != sym_rise)
      fault("clk_qtr rises between clk_sym edges");

  // Outputs are read as they stand before each edge, so the checks start one edge after the
  // interface's (P + 3, and the second edge after rst_wr_n or rst_ring_n is sampled low).
  int wr_edge = 0;
  int wr_from = 1 << 30;
  int ring_edge = 0;
  int ring_from = 1 << 30;

  always @(posedge clk_wr) begin
    if (!rst_wr_n && wr_from > wr_edge + 3)
      wr_from = wr_edge + 3;
    if (wr_edge >= wr_from && $isunknown(wr_out))
      unknown_output("wr_out");
    wr_edge++;
  end

  always @(posedge clk_ring) begin
    if (!rst_ring_n && ring_from > ring_edge + 3)
      ring_from = ring_edge + 3;
    if (ring_edge >= ring_from && $isunknown(ring_out_valid))
      unknown_output("ring_out_valid");
    ring_edge++;
  end

  // stimulus, changed between rising edges
  always @(negedge clk_sym) begin
    smp_valid <= 1'b1;
    smp_data <= 12'($urandom);
  end

  always @(negedge clk_wr)
    wr_in <= {$urandom, $urandom, $urandom, $urandom, $urandom};

  initial begin
    repeat (30) @(negedge clk_ring);
    forever begin
      for (int k = 0; k < 8; k++) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= k == 0 ? 8'hf1 : 8'($urandom);
        @(negedge clk_ring);
      end
      ring_in_valid <= 1'b0;
      repeat (3) @(negedge clk_ring);
    end
  end

  // The divider counter has no reset, so rst_sym_n is seen high at a few edges before it first falls.
  // Each later reset falls one clk_sym cycle further on and lasts one cycle longer, so that P and X
  // meet every divider phase.
  initial begin
    repeat (3) @(negedge clk_sym);
    rst_wr_n = 1'b0;
    rst_ring_n = 1'b0;
    for (int reset = 0; reset < RESETS; reset++) begin
      rst_sym_n = 1'b0;
      repeat (SYM_LOW + reset) @(negedge clk_sym);
      rst_sym_n = 1'b1;
      rst_wr_n = 1'b1;
      rst_ring_n = 1'b1;
      release_edge = -1;
      repeat (60 + reset) @(negedge clk_sym);
      if (release_edge < 0)
        fault($sformatf("no LLR after reset %0d", reset + 1));
    end
    repeat (2 * WR_LOW) @(negedge clk_wr);
    rst_wr_n = 1'b0;
    repeat (WR_LOW) @(negedge clk_wr);
    rst_wr_n = 1'b1;
    repeat (2 * RING_LOW) @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (RING_LOW) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (10) @(negedge clk_ring);

    // release table: each clk_sym edge from X to E0 + 8, numbered so that E0 is edge 1
    for (int reset = 0; reset < release_e0.size(); reset++) begin
      string half_edges;
      string quarter_edges;
      half_edges = "";
      quarter_edges = "";
      for (int index = reset_x[reset]; index <= release_e0[reset] + 8 && index < counts.size(); index++) begin
        int number;
        number = index - release_e0[reset] + 1;
        $display("TABLE edge %0d %0d %0d %0d %b %b %b", reset + 1, index, number, counts[index],
                 half_rises[index], quarter_rises[index], sym_resets[index]);
        if (half_rises[index] === 1'b1)
          half_edges = {half_edges, half_edges == "" ? "" : ",", $sformatf("%0d", number)};
        if (quarter_rises[index] === 1'b1)
          quarter_edges = {quarter_edges, quarter_edges == "" ? "" : ",", $sformatf("%0d", number)};
      end
      $display("TABLE release %0d %0d %0d %0d %s %s", reset + 1, reset_p[reset], reset_x[reset], release_e0[reset],
               half_edges == "" ? "-" : half_edges, quarter_edges == "" ? "-" : quarter_edges);
    end

    $display("FIGURE release_phase %0d", worst_phase);
    $display("FIGURE divided_edges_off_phase %0d", misplaced);
    $display("FIGURE unknown_control_outputs %0d", unknown);
    if (faults > 0 || unknown > 0 || reset_x.size() != RESETS)
      $fatal(1, "FAIL %0d faults and %0d unknown control outputs after reset", faults, unknown);
    $finish;
  end

endmodule
