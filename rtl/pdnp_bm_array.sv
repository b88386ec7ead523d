module pdnp_bm_array #(
  parameter int NUM_CONDITIONS = pdnp_pkg::NUM_CONDITIONS
) (
  input  logic clk,
  input  logic rst,
  input  pdnp_pkg::coef_active_t [NUM_CONDITIONS-1:0] active,
  input  logic [pdnp_pkg::NUM_HYPOTHESES-1:0][pdnp_pkg::CONDITION_BITS-1:0] condition_map,
  input  logic noise_valid,
  input  logic [3:0][3:0][pdnp_pkg::NOISE_BITS-1:0] noise_history,
  output logic bm_valid,
  output logic [pdnp_pkg::NUM_STATES-1:0][3:0][pdnp_pkg::BRANCH_METRIC_BITS-1:0] branch_metric
);

  localparam int HYPOTHESES = pdnp_pkg::NUM_HYPOTHESES;
  localparam int METRIC_BITS = pdnp_pkg::HYP_METRIC_BITS;

  pdnp_pkg::coef_active_t [HYPOTHESES-1:0] selected;
  pdnp_pkg::coef_active_t [HYPOTHESES-1:0] coef;
  logic [1:0][3:0][pdnp_pkg::NOISE_BITS-1:0] noise_current;
  logic [1:0][HYPOTHESES-1:0][METRIC_BITS-1:0] metric;
  logic [pdnp_pkg::NUM_STATES-1:0][3:0][pdnp_pkg::BRANCH_METRIC_BITS-1:0] branch_next;
  logic product_valid;
  logic whitened_valid;
  logic metric_valid;

  // condition select
  // hypothesis h of both samples shares one select register, because both take the set of condition MAP[h].
  always_comb begin
    for (int h = 0; h < HYPOTHESES; h++) begin
      selected[h] = '0;
      for (int c = 0; c < NUM_CONDITIONS; c++) begin
        if (condition_map[h] == pdnp_pkg::CONDITION_BITS'(c)) begin
          selected[h] = active[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    coef <= selected;
  end

  // own noise of both samples, one stage behind the history
  always_ff @(posedge clk) begin
    noise_current <= noise_history[3:2];
  end

  // hypothesis units, first sample y[2i] and second sample y[2i+1]
  for (genvar sample = 0; sample < 2; sample++) begin : g_sample
    for (genvar h = 0; h < HYPOTHESES; h++) begin : g_hypothesis
      pdnp_bm_unit u_unit (
        .clk(clk),
        .coef(coef[h]),
        .noise_newer(noise_history[sample + 1][(h / 2) % 4]),
        .noise_older(noise_history[sample][h / 4]),
        .noise_own(noise_current[sample][h % 4]),
        .metric(metric[sample][h])
      );
    end
  end

  // radix-4 branch sums
  always_comb begin
    for (int s = 0; s < pdnp_pkg::NUM_STATES; s++) begin
      for (int b = 0; b < 4; b++) begin
        branch_next[s][b] = pdnp_pkg::BRANCH_METRIC_BITS'(metric[0][2 * s + b / 2])
                          + pdnp_pkg::BRANCH_METRIC_BITS'(metric[1][4 * (s % 4) + b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    branch_metric <= branch_next;
  end

  // stage valid flags
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      whitened_valid <= 1'b0;
      metric_valid <= 1'b0;
      bm_valid <= 1'b0;
    end else begin
      product_valid <= noise_valid;
      whitened_valid <= product_valid;
      metric_valid <= whitened_valid;
      bm_valid <= metric_valid;
    end
  end

endmodule
