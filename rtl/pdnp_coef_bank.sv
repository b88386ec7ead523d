module pdnp_coef_bank
  import pdnp_pkg::CONDITION_BITS, pdnp_pkg::coef_active_t, pdnp_pkg::coef_shadow_t;
#(
  parameter int NUM_CONDITIONS = pdnp_pkg::NUM_CONDITIONS
) (
  input  logic clk_sym,
  input  logic clk_half,
  input  logic rst_half,
  input  logic [1:0] lms_write,
  input  logic [1:0][CONDITION_BITS-1:0] lms_condition,
  input  logic [3:0] lms_fields,
  input  coef_shadow_t [1:0] lms_value,
  input  logic load_valid,
  input  logic [1:0] load_word,
  input  logic [1:0][63:0] load_data,
  input  logic ring_write,
  input  logic [CONDITION_BITS-1:0] ring_condition,
  input  logic [1:0] ring_field,
  input  logic [15:0] ring_value,
  output coef_shadow_t [NUM_CONDITIONS-1:0] shadow,
  output coef_active_t [NUM_CONDITIONS-1:0] active
);

  localparam logic [15:0] V_RESET = 16'h8000;

  function automatic logic [3:0][15:0] fields_of(input coef_shadow_t set);
    return {set.var_inv, set.bias, set.p2, set.p1};
  endfunction

  // piecewise-linear 8*ln(255/ivar)
  function automatic logic [5:0] log_variance(input logic [7:0] ivar);
    logic [2:0] exponent;
    logic [2:0] mantissa;
    logic [6:0] steps;
    logic [9:0] scaled;
    exponent = '0;
    for (int i = 1; i < 8; i++) begin
      if (ivar[i]) begin
        exponent = 3'(i);
      end
    end
    mantissa = 3'({ivar, 3'b000} >> exponent);
    steps = 7'd64 - {1'b0, exponent, 3'b000} - {4'b0, mantissa};
    scaled = {3'b0, steps} * 10'd11;
    if (ivar == '0) begin
      return 6'd44;
    end
    return 6'(scaled >> 4);
  endfunction

  logic quarter_next_q;
  logic [1:0][3:0][15:0] lms_field;
  logic [NUM_CONDITIONS-1:0][3:0][15:0] field_q;

  // set before a half edge that also starts a quarter cycle
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      quarter_next_q <= 1'b0;
    end else begin
      quarter_next_q <= !quarter_next_q;
    end
  end

  assign lms_field[0] = fields_of(lms_value[0]);
  assign lms_field[1] = fields_of(lms_value[1]);

  // shadow copy: loader or ring first, then the lms slots
  always_ff @(posedge clk_half) begin
    for (int c = 0; c < NUM_CONDITIONS; c++) begin
      for (int f = 0; f < 4; f++) begin
        if (rst_half) begin
          field_q[c][f] <= (f == 3) ? V_RESET : '0;
        end else if (quarter_next_q && load_valid && load_word == 2'(c / 4)) begin
          field_q[c][f] <= {load_data[(c % 4) / 2][32 * (c % 2) + 8 * f +: 8], 8'h00};
        end else if (quarter_next_q && ring_write && ring_condition == CONDITION_BITS'(c) && ring_field == 2'(f)) begin
          field_q[c][f] <= ring_value;
        end else if (lms_write[0] && lms_condition[0] == CONDITION_BITS'(c) && lms_fields[f]) begin
          field_q[c][f] <= lms_field[0][f];
        end else if (lms_write[1] && lms_condition[1] == CONDITION_BITS'(c) && lms_fields[f]) begin
          field_q[c][f] <= lms_field[1][f];
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CONDITIONS; c++) begin
      shadow[c] = {field_q[c][0], field_q[c][1], field_q[c][2], field_q[c][3]};
    end
  end

  // active copy, loaded at every edge
  always_ff @(posedge clk_sym) begin
    for (int c = 0; c < NUM_CONDITIONS; c++) begin
      active[c].p1 <= field_q[c][0][15:8];
      active[c].p2 <= field_q[c][1][15:8];
      active[c].beta <= field_q[c][2][15:8];
      active[c].ivar <= field_q[c][3][15:8];
      active[c].lv <= log_variance(field_q[c][3][15:8]);
    end
  end

endmodule
