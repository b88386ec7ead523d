`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 256;

  // every clock port at 100 MHz
  logic clock = 1'b0;

  always #5.0 clock = !clock;

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic llr_valid;
  logic [11:0] llr_data;
  logic [1:0] llr_hard;
  logic [143:0] wr_out;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  pdnp dut (
    .clk_sym(clock),
    .clk_wr(clock),
    .clk_ring(clock),
    .rst_sym_n(1'b1),
    .rst_wr_n(1'b1),
    .rst_ring_n(1'b1),
    .smp_valid(1'b0),
    .smp_data(12'd0),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .llr_hard(llr_hard),
    .wr_in(144'd0),
    .wr_out(wr_out),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node_id(4'h3),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths and inversions, as traced in the netlist
  int length [CHAINS];
  int inversions [CHAINS];
  int cycles = 0;

  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int count;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "FAIL no +chains= table");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "FAIL cannot read %s", path);
    for (int k = 0; k < CHAINS; k++) begin
      if ($fscanf(file, "%d %d %d\n", chain, flops, count) != 3 || chain != k)
        $fatal(1, "FAIL line %0d of %s is not chain %0d", k + 1, path, k);
      length[k] = flops;
      inversions[k] = count;
      if (flops + EXTRA > cycles)
        cycles = flops + EXTRA;
    end
    $fclose(file);
  end

  // A pattern shifts in on every chain at once. The bit sampled at edge j leaves the chain of
  // length L after edge j + L - 1, so scan_out as it stands before edge m carries bit m - L.
  logic [CHAINS-1:0] pattern [$];
  int wrong = 0;
  int compared = 0;

  always @(posedge clock) begin
    int m;
    m = pattern.size();
    for (int k = 0; k < CHAINS; k++) begin
      if (m >= length[k] && m - length[k] < cycles) begin
        compared++;
        if (scan_out[k] !== (pattern[m - length[k]][k] ^ inversions[k][0])) begin
          wrong++;
          if (wrong <= 10)
            $display("FAIL chain %0d: bit %0d came out as %b, expected %b", k, m - length[k], scan_out[k],
                     pattern[m - length[k]][k] ^ inversions[k][0]);
        end
      end
    end
    pattern.push_back(scan_in);
  end

  always @(negedge clock)
    scan_in <= 16'($urandom);

  initial begin
    int flops;
    #1;
    repeat (2 * cycles + 2) @(posedge clock);
    #1;
    flops = 0;
    foreach (length[k])
      flops += length[k];
    $display("CHECK %0d bits compared on %0d chains of %0d flops", compared, CHAINS, flops);
    $display("FIGURE scan_bits_wrong %0d", wrong);
    if (wrong > 0 || compared == 0)
      $fatal(1, "FAIL %0d of %0d bits lost or inverted in the scan chains", wrong, compared);
    $finish;
  end

endmodule
