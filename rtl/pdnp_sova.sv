module pdnp_sova
  import pdnp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic acs_valid,
  input  logic [NUM_STATES-1:0][PATH_METRIC_BITS-1:0] path_metric,
  input  logic [NUM_STATES-1:0][1:0] decision,
  input  logic [NUM_STATES-1:0][3:0][DELTA_BITS-1:0] delta,
  input  logic [2*SAMPLE_BITS-1:0] step_samples,
  output logic llr_valid,
  output logic [2*LLR_BITS-1:0] llr_data,
  output logic [1:0] llr_hard,
  output logic record_valid,
  output tentative_t record
);

  localparam int DEPTHS = WINDOW_BITS / 2;
  localparam logic [DELTA_BITS-1:0] CERTAIN = '1;

  function automatic logic [DELTA_BITS-1:0] lesser(input logic [DELTA_BITS-1:0] a, input logic [DELTA_BITS-1:0] b);
    return (b < a) ? b : a;
  endfunction

  function automatic logic [DELTA_BITS:0] wider_lesser(input logic [DELTA_BITS:0] a, input logic [DELTA_BITS:0] b);
    return (b < a) ? b : a;
  endfunction

  function automatic logic [DELTA_BITS-1:0] least_of_eight(input logic [7:0][DELTA_BITS-1:0] value);
    logic [DELTA_BITS-1:0] low;
    logic [DELTA_BITS-1:0] high;
    low = lesser(lesser(value[0], value[1]), lesser(value[2], value[3]));
    high = lesser(lesser(value[4], value[5]), lesser(value[6], value[7]));
    return lesser(low, high);
  endfunction

  logic step_valid;
  logic [NUM_STATES-1:0][WINDOW_BITS-1:0] survivor;
  logic [NUM_STATES-1:0][WINDOW_BITS-1:2][DELTA_BITS-1:0] reliability;
  logic [NUM_STATES-1:0][WINDOW_BITS-1:0] survivor_next;
  logic [NUM_STATES-1:0][WINDOW_BITS-1:2][DELTA_BITS-1:0] reliability_next;
  logic [NUM_STATES-1:0][3:0] winner;

  logic [NUM_STATES-1:0][NUM_STATES-1:0] later;
  logic [NUM_STATES-1:0][NUM_STATES-1:0][DELTA_BITS-1:0] spread;
  logic [NUM_STATES-1:0] best_next;
  logic [NUM_STATES-1:0][DELTA_BITS-1:0] relative_next;
  logic [NUM_STATES-1:0] best;
  logic [NUM_STATES-1:0][DELTA_BITS-1:0] relative;

  logic [DEPTHS-2:0] age_valid;
  logic [DEPTHS-1:0] depth;
  logic [NUM_STATES-1:0][1:0] column;
  logic [WINDOW_BITS-1:2][DELTA_BITS-1:0] best_row;
  logic [1:0] hard_next;
  logic [1:0][DELTA_BITS-1:0] bit_reliability_next;
  logic [1:0][DELTA_BITS-1:0] end_term_next;
  logic release_valid;
  logic [1:0] hard;
  logic [1:0][DELTA_BITS-1:0] bit_reliability;
  logic [1:0][DELTA_BITS-1:0] end_term;
  logic [1:0][LLR_BITS-1:0] llr_next;

  logic [1:0] steps_taken;
  logic record_due;
  logic [3:0][2*SAMPLE_BITS-1:0] pair_history;
  logic [6:0] tentative_bits;

  // winner one-hot
  always_comb begin
    for (int s = 0; s < NUM_STATES; s++) begin
      winner[s] = 4'b0001 << decision[s];
    end
  end

  // survivor and reliability update
  for (genvar s = 0; s < NUM_STATES; s++) begin : g_state
    assign survivor_next[s][1:0] = 2'(s);

    for (genvar q = 2; q < WINDOW_BITS; q++) begin : g_position
      logic [3:0] older_bit;
      logic [3:0][DELTA_BITS-1:0] older_reliability;
      logic decided;
      logic [3:0][DELTA_BITS:0] competing;

      // the winner has a delta of 0 and always agrees, so its term is its own reliability and the minimum stays
      // within 31 without saturating the sums.
      for (genvar j = 0; j < 4; j++) begin : g_candidate
        assign older_bit[j] = survivor[2 * j + s / 4][q - 2];
        if (q < 4) begin : g_newest
          assign older_reliability[j] = CERTAIN;
        end else begin : g_held
          assign older_reliability[j] = reliability[2 * j + s / 4][q - 2];
        end
        assign competing[j] = {1'b0, delta[s][j]}
                            + {1'b0, older_reliability[j] & {DELTA_BITS{older_bit[j] == decided}}};
      end

      assign decided = |(older_bit & winner[s]);
      assign survivor_next[s][q] = decided;
      assign reliability_next[s][q] = DELTA_BITS'(wider_lesser(wider_lesser(competing[0], competing[1]),
                                                               wider_lesser(competing[2], competing[3])));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      survivor <= '0;
      reliability <= '1;
    end else begin
      step_valid <= acs_valid;
      if (acs_valid) begin
        survivor <= survivor_next;
        reliability <= reliability_next;
      end
    end
  end

  // best state and metrics relative to it
  always_comb begin
    for (int s = 0; s < NUM_STATES; s++) begin
      for (int r = 0; r < NUM_STATES; r++) begin
        later[s][r] = 1'b0;
        spread[s][r] = '0;
      end
    end
    for (int r = 0; r < NUM_STATES; r++) begin
      for (int s = r + 1; s < NUM_STATES; s++) begin
        logic [PATH_METRIC_BITS-1:0] difference;
        difference = path_metric[s] - path_metric[r];
        later[r][s] = difference[PATH_METRIC_BITS-1];
        later[s][r] = ~difference[PATH_METRIC_BITS-1];
        spread[r][s] = metric_distance(difference);
        spread[s][r] = spread[r][s];
      end
    end
    for (int s = 0; s < NUM_STATES; s++) begin
      best_next[s] = 1'b1;
      for (int r = 0; r < NUM_STATES; r++) begin
        if (r != s) begin
          best_next[s] &= later[r][s];
        end
      end
    end
    for (int s = 0; s < NUM_STATES; s++) begin
      relative_next[s] = '0;
      for (int r = 0; r < NUM_STATES; r++) begin
        relative_next[s] |= spread[s][r] & {DELTA_BITS{best_next[r]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    best <= best_next;
    relative <= relative_next;
  end

  // release by age
  // the last stage of age_valid holds the pair to be released, and depth counts the valid pairs behind it in
  // age_valid and step_valid as a one-hot number.
  always_ff @(posedge clk) begin
    if (rst) begin
      age_valid <= '0;
      depth <= DEPTHS'(1);
    end else begin
      age_valid <= {age_valid[DEPTHS-3:0], step_valid};
      if (acs_valid && !age_valid[DEPTHS-3]) begin
        depth <= depth << 1;
      end else if (!acs_valid && age_valid[DEPTHS-3]) begin
        depth <= depth >> 1;
      end
    end
  end

  // bits, reliabilities and end terms at the release depth
  always_comb begin
    for (int s = 0; s < NUM_STATES; s++) begin
      column[s] = '0;
      for (int n = 0; n < DEPTHS; n++) begin
        column[s][0] |= depth[n] & survivor[s][2 * n + 1];
        column[s][1] |= depth[n] & survivor[s][2 * n];
      end
    end
    for (int q = 2; q < WINDOW_BITS; q++) begin
      best_row[q] = '0;
      for (int s = 0; s < NUM_STATES; s++) begin
        best_row[q] |= reliability[s][q] & {DELTA_BITS{best[s]}};
      end
    end
    for (int b = 0; b < 2; b++) begin
      logic [NUM_STATES-1:0][DELTA_BITS-1:0] against_one;
      logic [NUM_STATES-1:0][DELTA_BITS-1:0] against_zero;
      hard_next[b] = |(best & {column[7][b], column[6][b], column[5][b], column[4][b],
                               column[3][b], column[2][b], column[1][b], column[0][b]});
      bit_reliability_next[b] = depth[0] ? CERTAIN : '0;
      for (int n = 1; n < DEPTHS; n++) begin
        bit_reliability_next[b] |= best_row[2 * n + 1 - b] & {DELTA_BITS{depth[n]}};
      end
      for (int s = 0; s < NUM_STATES; s++) begin
        against_one[s] = column[s][b] ? CERTAIN : relative[s];
        against_zero[s] = column[s][b] ? relative[s] : CERTAIN;
      end
      end_term_next[b] = hard_next[b] ? least_of_eight(against_one) : least_of_eight(against_zero);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= age_valid[DEPTHS-2];
    end
  end

  always_ff @(posedge clk) begin
    hard <= hard_next;
    bit_reliability <= bit_reliability_next;
    end_term <= end_term_next;
  end

  // llr output register
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [DELTA_BITS-1:0] magnitude;
      magnitude = lesser(bit_reliability[b], end_term[b]);
      llr_next[b] = hard[b] ? LLR_BITS'(magnitude) : -LLR_BITS'(magnitude);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !release_valid) begin
      llr_valid <= 1'b0;
      llr_data <= '0;
      llr_hard <= '0;
    end else begin
      llr_valid <= 1'b1;
      llr_data <= llr_next;
      llr_hard <= hard;
    end
  end

  // tentative record, from the third step after reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      steps_taken <= '0;
      record_due <= 1'b0;
      pair_history <= '0;
    end else begin
      record_due <= acs_valid && steps_taken == 2'd2;
      if (acs_valid) begin
        pair_history <= {pair_history[2:0], step_samples};
        if (steps_taken != 2'd2) begin
          steps_taken <= steps_taken + 2'd1;
        end
      end
    end
  end

  always_comb begin
    tentative_bits = '0;
    for (int s = 0; s < NUM_STATES; s++) begin
      tentative_bits |= survivor[s][10:4] & {7{best[s]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= record_due;
    end
  end

  always_ff @(posedge clk) begin
    if (record_due) begin
      record.bits <= tentative_bits;
      record.y_old0 <= pair_history[3][SAMPLE_BITS-1:0];
      record.y_old1 <= pair_history[3][2*SAMPLE_BITS-1:SAMPLE_BITS];
      record.y_first <= pair_history[2][SAMPLE_BITS-1:0];
      record.y_second <= pair_history[2][2*SAMPLE_BITS-1:SAMPLE_BITS];
    end
  end

endmodule
