module pdnp_lms
  import pdnp_pkg::SAMPLE_BITS, pdnp_pkg::NOISE_BITS, pdnp_pkg::CONDITION_BITS, pdnp_pkg::NUM_HYPOTHESES,
         pdnp_pkg::tentative_t, pdnp_pkg::coef_shadow_t;
#(
  parameter int NUM_CONDITIONS = pdnp_pkg::NUM_CONDITIONS
) (
  input  logic clk_sym,
  input  logic rst_sym,
  input  logic clk_half,
  input  logic rst_half,
  input  logic record_valid,
  input  tentative_t record,
  input  logic [3:0][SAMPLE_BITS-1:0] levels,
  input  logic [NUM_HYPOTHESES-1:0][CONDITION_BITS-1:0] condition_map,
  input  logic tap_en,
  input  logic bias_en,
  input  logic ivar_en,
  input  logic [3:0] mu_tap,
  input  logic [3:0] mu_bias,
  input  logic [3:0] mu_ivar,
  input  coef_shadow_t [NUM_CONDITIONS-1:0] shadow,
  output logic [1:0] write,
  output logic [1:0][CONDITION_BITS-1:0] write_condition,
  output logic [3:0] write_fields,
  output coef_shadow_t [1:0] write_value
);

  typedef logic signed [NOISE_BITS-1:0] noise_t;
  typedef logic signed [7:0] coef_t;
  typedef logic signed [14:0] product_t;
  typedef logic signed [15:0] increment_t;
  typedef logic signed [17:0] total_t;
  typedef logic signed [6:0] deficit_t;

  function automatic coef_shadow_t select_set(input coef_shadow_t [NUM_CONDITIONS-1:0] sets,
                                              input logic [CONDITION_BITS-1:0] condition);
    coef_shadow_t set;
    set = '0;
    for (int c = 0; c < NUM_CONDITIONS; c++) begin
      if (condition == CONDITION_BITS'(c)) begin
        set = sets[c];
      end
    end
    return set;
  endfunction

  function automatic noise_t noise(input logic [SAMPLE_BITS-1:0] sample, input logic [1:0] pattern);
    return NOISE_BITS'($signed(sample)) - NOISE_BITS'($signed(levels[pattern]));
  endfunction

  function automatic logic [15:0] saturate_signed(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] saturate_variance(input logic signed [17:0] value);
    if (value > 18'sd65535) begin
      return 16'hffff;
    end
    if (value < 18'sd256) begin
      return 16'h0100;
    end
    return value[15:0];
  endfunction

  // capture of the newest record registered at H-2 or H-1
  logic record_seen_q;
  logic take;

  always_ff @(posedge clk_sym) begin
    if (rst_sym) begin
      record_seen_q <= 1'b0;
    end else begin
      record_seen_q <= record_valid;
    end
  end

  assign take = record_valid || record_seen_q;

  // noise and condition of both samples, formed from the held record before the capture
  logic [1:0][3:0] hypothesis;
  logic [1:0][2:0][SAMPLE_BITS-1:0] samples;
  logic [1:0][CONDITION_BITS-1:0] condition;
  noise_t [1:0] noise0;
  noise_t [1:0] noise1;
  noise_t [1:0] noise2;

  assign hypothesis[0] = record.bits[4:1];
  assign hypothesis[1] = record.bits[3:0];
  assign samples[0] = {record.y_old0, record.y_old1, record.y_first};
  assign samples[1] = {record.y_old1, record.y_first, record.y_second};

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      noise0[s] = noise(samples[s][0], hypothesis[s][1:0]);
      noise1[s] = noise(samples[s][1], hypothesis[s][2:1]);
      noise2[s] = noise(samples[s][2], hypothesis[s][3:2]);
      condition[s] = condition_map[hypothesis[s]];
    end
  end

  logic stage1_valid_q;
  logic [1:0][CONDITION_BITS-1:0] stage1_condition_q;
  noise_t [1:0] stage1_noise0_q;
  noise_t [1:0] stage1_noise1_q;
  noise_t [1:0] stage1_noise2_q;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= take;
    end
  end

  always_ff @(posedge clk_half) begin
    if (take) begin
      stage1_condition_q <= condition;
      stage1_noise0_q <= noise0;
      stage1_noise1_q <= noise1;
      stage1_noise2_q <= noise2;
    end
  end

  // stage 1: whitened error with the shadow as it stands after the capture
  coef_shadow_t [1:0] set;
  product_t [1:0] tap1;
  product_t [1:0] tap2;
  increment_t [1:0] prediction;
  increment_t [1:0] error;
  coef_t [1:0] clamped;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      set[s] = select_set(shadow, stage1_condition_q[s]);
      tap1[s] = coef_t'(set[s].p1[15:8]) * stage1_noise1_q[s];
      tap2[s] = coef_t'(set[s].p2[15:8]) * stage1_noise2_q[s];
      prediction[s] = tap1[s] + tap2[s];
      error[s] = (increment_t'(stage1_noise0_q[s]) <<< 2) - (prediction[s] >>> 4)
                 - increment_t'(coef_t'(set[s].bias[15:8]));
      if (error[s] > 16'sd127) begin
        clamped[s] = 8'sd127;
      end else if (error[s] < -16'sd128) begin
        clamped[s] = -8'sd128;
      end else begin
        clamped[s] = coef_t'(error[s][7:0]);
      end
    end
  end

  logic stage2_valid_q;
  logic [1:0][CONDITION_BITS-1:0] stage2_condition_q;
  coef_t [1:0] stage2_error_q;
  noise_t [1:0] stage2_noise1_q;
  noise_t [1:0] stage2_noise2_q;
  logic [1:0][7:0] stage2_ivar_q;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
    end
  end

  always_ff @(posedge clk_half) begin
    stage2_condition_q <= stage1_condition_q;
    stage2_error_q <= clamped;
    stage2_noise1_q <= stage1_noise1_q;
    stage2_noise2_q <= stage1_noise2_q;
    for (int s = 0; s < 2; s++) begin
      stage2_ivar_q[s] <= set[s].var_inv[15:8];
    end
  end

  // stage 2: scaled square and increments
  // the variance step is shifted by the low bits of mu_ivar here and by the high bits
  // in stage 3, to keep the square, the scale and the whole shift out of one stage
  logic [1:0][14:0] square;
  logic [1:0][22:0] scaled;
  logic [1:0][5:0] metric;
  deficit_t [1:0] deficit;
  product_t [1:0] gradient1;
  product_t [1:0] gradient2;
  increment_t tap_rounding;
  increment_t [1:0][3:0] increment;

  // half of the tap step, zero for a step of one
  assign tap_rounding = 16'((17'd1 << mu_tap) >> 1);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      square[s] = stage2_error_q[s] * stage2_error_q[s];
      scaled[s] = square[s] * stage2_ivar_q[s];
      metric[s] = (scaled[s][22:17] != '0) ? 6'd63 : scaled[s][16:11];
      deficit[s] = 7'sd8 - $signed({1'b0, metric[s]});
      gradient1[s] = stage2_error_q[s] * stage2_noise1_q[s];
      gradient2[s] = stage2_error_q[s] * stage2_noise2_q[s];
      increment[s][0] = (increment_t'(gradient1[s]) + tap_rounding) >>> mu_tap;
      increment[s][1] = (increment_t'(gradient2[s]) + tap_rounding) >>> mu_tap;
      increment[s][2] = $signed({stage2_error_q[s], 8'h00}) >>> mu_bias;
      increment[s][3] = increment_t'($signed({deficit[s], 8'h00})) >>> mu_ivar[1:0];
    end
  end

  logic stage3_valid_q;
  logic [1:0][CONDITION_BITS-1:0] stage3_condition_q;
  increment_t [1:0][3:0] stage3_increment_q;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      stage3_valid_q <= 1'b0;
    end else begin
      stage3_valid_q <= stage2_valid_q;
    end
  end

  always_ff @(posedge clk_half) begin
    stage3_condition_q <= stage2_condition_q;
    stage3_increment_q <= increment;
  end

  // stage 3: one write per condition, both increments when the samples share it
  logic same;
  coef_shadow_t [1:0] base;
  logic [1:0][3:0][15:0] base_field;
  increment_t [1:0][3:0] own;
  increment_t [1:0][3:0] partner;
  total_t [1:0][3:0] total;
  logic [1:0][3:0][15:0] result;

  assign same = stage3_condition_q[0] == stage3_condition_q[1];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      base[s] = select_set(shadow, stage3_condition_q[s]);
      base_field[s] = {base[s].var_inv, base[s].bias, base[s].p2, base[s].p1};
      for (int f = 0; f < 4; f++) begin
        own[s][f] = (f == 3) ? stage3_increment_q[s][f] >>> {mu_ivar[3:2], 2'b00} : stage3_increment_q[s][f];
      end
    end
    for (int s = 0; s < 2; s++) begin
      for (int f = 0; f < 4; f++) begin
        partner[s][f] = (s == 0 && same) ? own[1][f] : 16'sd0;
        if (f == 3) begin
          total[s][f] = $signed({2'b00, base_field[s][f]}) + total_t'(own[s][f]) + total_t'(partner[s][f]);
          result[s][f] = saturate_variance(total[s][f]);
        end else begin
          total[s][f] = total_t'($signed(base_field[s][f])) + total_t'(own[s][f]) + total_t'(partner[s][f]);
          result[s][f] = saturate_signed(total[s][f]);
        end
      end
      write_value[s] = {result[s][0], result[s][1], result[s][2], result[s][3]};
    end
  end

  assign write[0] = stage3_valid_q;
  assign write[1] = stage3_valid_q && !same;
  assign write_condition = stage3_condition_q;
  assign write_fields = {ivar_en, bias_en, tap_en, tap_en};

endmodule
