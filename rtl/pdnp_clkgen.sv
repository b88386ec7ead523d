module pdnp_clkgen (
  input  logic clk_sym,
  input  logic rst_sym_n,
  input  logic scan_en,
  output logic clk_half,
  output logic clk_qtr,
  output logic rst_sym,
  output logic rst_half,
  output logic rst_qtr,
  output logic [1:0] phase
);

  logic reset_n;
  logic reset_seen_q;
  logic [1:0] count_q;
  logic reset_next;

  pdnp_sync u_sync_reset (
    .clk(clk_sym),
    .d(rst_sym_n),
    .q(reset_n)
  );

  // divider, cleared in the first cycle of a reset
  always_ff @(posedge clk_sym) begin
    reset_seen_q <= !reset_n;
    if (!reset_n && !reset_seen_q) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 2'd1;
    end
  end

  assign phase = count_q;

  // the gates open on the count alone, so the clear at the start of a reset never
  // cuts a divided cycle short
  pdnp_icg u_icg_half (
    .CLK(clk_sym),
    .ENA(count_q[0]),
    .SE(scan_en),
    .GCLK(clk_half)
  );

  pdnp_icg u_icg_qtr (
    .CLK(clk_sym),
    .ENA(count_q[1] & count_q[0]),
    .SE(scan_en),
    .GCLK(clk_qtr)
  );

  // domain resets, released together at the next phase 0 edge
  assign reset_next = !reset_n || (rst_sym && count_q != 2'd3);

  always_ff @(posedge clk_sym) begin
    rst_sym <= reset_next;
  end

  always_ff @(posedge clk_half) begin
    rst_half <= reset_next;
  end

  always_ff @(posedge clk_qtr) begin
    rst_qtr <= reset_next;
  end

endmodule
