module pdnp_acs
  import pdnp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic bm_valid,
  input  logic [NUM_STATES-1:0][3:0][BRANCH_METRIC_BITS-1:0] branch_metric,
  output logic acs_valid,
  output logic [NUM_STATES-1:0][PATH_METRIC_BITS-1:0] path_metric,
  output logic [NUM_STATES-1:0][1:0] decision,
  output logic [NUM_STATES-1:0][3:0][DELTA_BITS-1:0] delta
);

  // candidate pairs (low, high)
  localparam int PAIR_LOW[6] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_HIGH[6] = '{1, 2, 3, 2, 3, 3};

  logic [NUM_STATES-1:0][3:0][PATH_METRIC_BITS-1:0] candidate;
  logic [NUM_STATES-1:0][5:0][PATH_METRIC_BITS-1:0] difference;
  logic [NUM_STATES-1:0][3:0] winner;
  logic [NUM_STATES-1:0][PATH_METRIC_BITS-1:0] metric_next;
  logic [NUM_STATES-1:0][1:0] decision_next;
  logic [NUM_STATES-1:0][5:0][DELTA_BITS-1:0] distance;
  logic [NUM_STATES-1:0][3:0][DELTA_BITS-1:0] delta_next;

  // candidates and pairwise differences
  // every difference is formed from the path and branch metrics directly, so the comparisons run beside the
  // candidate adders instead of after them.
  always_comb begin
    for (int s = 0; s < NUM_STATES; s++) begin
      for (int j = 0; j < 4; j++) begin
        candidate[s][j] = path_metric[2 * j + s / 4] + PATH_METRIC_BITS'(branch_metric[2 * j + s / 4][s % 4]);
      end
      for (int k = 0; k < 6; k++) begin
        difference[s][k] = path_metric[2 * PAIR_HIGH[k] + s / 4]
                         + PATH_METRIC_BITS'(branch_metric[2 * PAIR_HIGH[k] + s / 4][s % 4])
                         - path_metric[2 * PAIR_LOW[k] + s / 4]
                         - PATH_METRIC_BITS'(branch_metric[2 * PAIR_LOW[k] + s / 4][s % 4]);
      end
    end
  end

  // one-hot select, ties to the lowest j
  always_comb begin
    for (int s = 0; s < NUM_STATES; s++) begin
      for (int j = 0; j < 4; j++) begin
        winner[s][j] = 1'b1;
        for (int k = 0; k < 6; k++) begin
          if (PAIR_LOW[k] == j) begin
            winner[s][j] &= ~difference[s][k][PATH_METRIC_BITS-1];
          end
          if (PAIR_HIGH[k] == j) begin
            winner[s][j] &= difference[s][k][PATH_METRIC_BITS-1];
          end
        end
      end
      metric_next[s] = '0;
      for (int j = 0; j < 4; j++) begin
        metric_next[s] |= candidate[s][j] & {PATH_METRIC_BITS{winner[s][j]}};
      end
      decision_next[s] = {winner[s][3] | winner[s][2], winner[s][3] | winner[s][1]};
    end
  end

  // delta of every candidate, zero for the winner
  always_comb begin
    for (int s = 0; s < NUM_STATES; s++) begin
      for (int k = 0; k < 6; k++) begin
        distance[s][k] = metric_distance(difference[s][k]);
      end
      for (int j = 0; j < 4; j++) begin
        delta_next[s][j] = '0;
        for (int k = 0; k < 6; k++) begin
          if (PAIR_LOW[k] == j) begin
            delta_next[s][j] |= distance[s][k] & {DELTA_BITS{winner[s][PAIR_HIGH[k]]}};
          end
          if (PAIR_HIGH[k] == j) begin
            delta_next[s][j] |= distance[s][k] & {DELTA_BITS{winner[s][PAIR_LOW[k]]}};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acs_valid <= 1'b0;
      path_metric <= '0;
    end else begin
      acs_valid <= bm_valid;
      if (bm_valid) begin
        path_metric <= metric_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    decision <= decision_next;
    delta <= delta_next;
  end

endmodule
