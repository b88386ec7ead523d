package pdnp_pkg;

  // sizing
  parameter int NUM_CONDITIONS = 4;
  parameter int CONDITION_BITS = 4;
  parameter int NUM_HYPOTHESES = 16;
  parameter int NUM_STATES = 8;

  // datapath widths
  parameter int SAMPLE_BITS = 6;
  parameter int NOISE_BITS = 7;
  parameter int HYP_METRIC_BITS = 10;
  parameter int BRANCH_METRIC_BITS = 11;
  parameter int PATH_METRIC_BITS = 14;
  parameter int DELTA_BITS = 5;
  parameter int WINDOW_BITS = 24;
  parameter int LLR_BITS = 6;

  // ring and memories
  parameter int NUM_STAT_RAMS = 4;
  parameter int NUM_COEF_RAMS = 2;
  parameter int NUM_HEAD_SETS = 80;
  parameter int WR_BUS_BITS = 144;

  // active coefficients of one condition
  typedef struct packed {
    logic [7:0] p1;
    logic [7:0] p2;
    logic [7:0] beta;
    logic [7:0] ivar;
    logic [5:0] lv;
  } coef_active_t;

  // shadow coefficients of one condition
  typedef struct packed {
    logic [15:0] p1;
    logic [15:0] p2;
    logic [15:0] bias;
    logic [15:0] var_inv;
  } coef_shadow_t;

  // tentative record of pair p: bits[i] = b[2p+1-i], samples y[2p-2] to y[2p+1]
  typedef struct packed {
    logic [6:0] bits;
    logic [5:0] y_old0;
    logic [5:0] y_old1;
    logic [5:0] y_first;
    logic [5:0] y_second;
  } tentative_t;

  // distance of two modulo path metrics in llr units, saturated
  function automatic logic [DELTA_BITS-1:0] metric_distance(input logic [PATH_METRIC_BITS-1:0] difference);
    logic [PATH_METRIC_BITS-2:3] magnitude;
    logic [DELTA_BITS:0] scaled;
    // a negative difference is negated as its complement plus one, and the one only carries past bit 2
    magnitude = difference[PATH_METRIC_BITS-1] ? ~difference[PATH_METRIC_BITS-2:3] : difference[PATH_METRIC_BITS-2:3];
    scaled = {1'b0, magnitude[DELTA_BITS+2:3]}
           + (DELTA_BITS+1)'(difference[PATH_METRIC_BITS-1] && difference[2:0] == 3'd0);
    if (magnitude[PATH_METRIC_BITS-2:DELTA_BITS+3] != '0 || scaled[DELTA_BITS]) begin
      return '1;
    end
    return scaled[DELTA_BITS-1:0];
  endfunction

endpackage
