module pdnp_sram_stats (
  input  logic rclk,
  input  logic wclk,
  input  logic scan_en,
  input  logic ren_in,
  input  logic wen_in,
  input  logic [5:0] raddr_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  fakeregfile_64x64 u_macro (
    .rclk(rclk),
    .wclk(wclk),
    .ren_in(ren_in && !scan_en),
    .wen_in(wen_in && !scan_en),
    .raddr_in(raddr_in),
    .waddr_in(waddr_in),
    .wdata_in(wdata_in),
    .wmask_in(wmask_in),
    .rdata_out(rdata_out)
  );

endmodule
