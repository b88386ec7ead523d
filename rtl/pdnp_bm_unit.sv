module pdnp_bm_unit
  import pdnp_pkg::*;
(
  input  logic clk,
  input  coef_active_t coef,
  input  logic [NOISE_BITS-1:0] noise_newer,
  input  logic [NOISE_BITS-1:0] noise_older,
  input  logic [NOISE_BITS-1:0] noise_own,
  output logic [HYP_METRIC_BITS-1:0] metric
);

  logic signed [14:0] product_newer;
  logic signed [14:0] product_older;
  logic signed [15:0] prediction;
  logic signed [11:0] scaled_noise;
  logic signed [11:0] bias;
  logic signed [11:0] error;
  logic signed [7:0] whitened_next;
  logic signed [7:0] whitened;
  logic [15:0] square;
  logic [22:0] scaled_square;
  logic [11:0] metric_sum;
  logic [HYP_METRIC_BITS-1:0] metric_next;

  // predictor products
  always_ff @(posedge clk) begin
    product_newer <= signed'(coef.p1) * signed'(noise_newer);
    product_older <= signed'(coef.p2) * signed'(noise_older);
  end

  // whitened noise, clamped
  assign prediction = product_newer + product_older;
  assign scaled_noise = {{3{noise_own[NOISE_BITS-1]}}, noise_own, 2'b00};
  assign bias = {{4{coef.beta[7]}}, coef.beta};
  assign error = scaled_noise - 12'(prediction >>> 4) - bias;

  always_comb begin
    if (error[11:7] == 5'b00000 || error[11:7] == 5'b11111) begin
      whitened_next = error[7:0];
    end else if (error[11]) begin
      whitened_next = 8'sh80;
    end else begin
      whitened_next = 8'sh7f;
    end
  end

  always_ff @(posedge clk) begin
    whitened <= whitened_next;
  end

  // scaled square plus log-variance term
  // the log-variance term enters the product sum above the 11 dropped bits, which equals adding it after the shift.
  assign square = 16'(whitened * whitened);
  assign scaled_square = square * coef.ivar + 23'({coef.lv, 11'd0});
  assign metric_sum = 12'(scaled_square >> 11);
  assign metric_next = (metric_sum > 12'd1023) ? '1 : metric_sum[9:0];

  always_ff @(posedge clk) begin
    metric <= metric_next;
  end

endmodule
