module pdnp_wr_pipe
  import pdnp_pkg::*;
(
  input  logic clk_wr,
  input  logic rst_wr_n,
  input  logic [WR_BUS_BITS-1:0] wr_in,
  output logic [WR_BUS_BITS-1:0] wr_out
);

  logic reset_n;
  logic [WR_BUS_BITS-1:0] stage1_q;
  logic [WR_BUS_BITS-1:0] stage2_q;

  pdnp_sync u_sync_reset (
    .clk(clk_wr),
    .d(rst_wr_n),
    .q(reset_n)
  );

  always_ff @(posedge clk_wr) begin
    if (!reset_n) begin
      stage1_q <= '0;
      stage2_q <= '0;
    end else begin
      stage1_q <= wr_in;
      stage2_q <= stage1_q;
    end
  end

  assign wr_out = stage2_q;

endmodule
