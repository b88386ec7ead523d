module pdnp
  import pdnp_pkg::SAMPLE_BITS, pdnp_pkg::NOISE_BITS, pdnp_pkg::CONDITION_BITS, pdnp_pkg::NUM_HYPOTHESES,
         pdnp_pkg::NUM_STATES, pdnp_pkg::BRANCH_METRIC_BITS, pdnp_pkg::PATH_METRIC_BITS, pdnp_pkg::DELTA_BITS,
         pdnp_pkg::tentative_t, pdnp_pkg::coef_active_t, pdnp_pkg::coef_shadow_t;
#(
  parameter int NUM_CONDITIONS = pdnp_pkg::NUM_CONDITIONS
) (
  input  logic clk_sym,
  input  logic clk_wr,
  input  logic clk_ring,
  input  logic rst_sym_n,
  input  logic rst_wr_n,
  input  logic rst_ring_n,
  input  logic smp_valid,
  input  logic [11:0] smp_data,
  output logic llr_valid,
  output logic [11:0] llr_data,
  output logic [1:0] llr_hard,
  input  logic [143:0] wr_in,
  output logic [143:0] wr_out,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic [3:0] ring_node_id,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clocks and resets
  logic clk_half;
  logic clk_qtr;
  logic rst_sym;
  logic rst_half;
  logic rst_qtr;
  logic [1:0] phase;

  pdnp_clkgen u_clkgen (
    .clk_sym(clk_sym),
    .rst_sym_n(rst_sym_n),
    .scan_en(scan_en),
    .clk_half(clk_half),
    .clk_qtr(clk_qtr),
    .rst_sym(rst_sym),
    .rst_half(rst_half),
    .rst_qtr(rst_qtr),
    .phase(phase)
  );

  // configuration
  logic tap_en;
  logic bias_en;
  logic ivar_en;
  logic stats_en;
  logic [3:0] mu_tap;
  logic [3:0] mu_bias;
  logic [3:0] mu_ivar;
  logic [3:0][SAMPLE_BITS-1:0] levels;
  logic [NUM_HYPOTHESES-1:0][CONDITION_BITS-1:0] condition_map;

  // detector
  logic noise_valid;
  logic [3:0][3:0][NOISE_BITS-1:0] noise_history;
  logic [2*SAMPLE_BITS-1:0] step_samples;
  logic bm_valid;
  logic [NUM_STATES-1:0][3:0][BRANCH_METRIC_BITS-1:0] branch_metric;
  logic acs_valid;
  logic [NUM_STATES-1:0][PATH_METRIC_BITS-1:0] path_metric;
  logic [NUM_STATES-1:0][1:0] decision;
  logic [NUM_STATES-1:0][3:0][DELTA_BITS-1:0] delta;
  logic record_valid;
  tentative_t record;
  coef_active_t [NUM_CONDITIONS-1:0] active;

  pdnp_frontend u_frontend (
    .clk(clk_sym),
    .rst(rst_sym),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .levels(levels),
    .noise_valid(noise_valid),
    .noise_history(noise_history),
    .step_samples(step_samples)
  );

  pdnp_bm_array #(
    .NUM_CONDITIONS(NUM_CONDITIONS)
  ) u_bm_array (
    .clk(clk_sym),
    .rst(rst_sym),
    .active(active),
    .condition_map(condition_map),
    .noise_valid(noise_valid),
    .noise_history(noise_history),
    .bm_valid(bm_valid),
    .branch_metric(branch_metric)
  );

  pdnp_acs u_acs (
    .clk(clk_sym),
    .rst(rst_sym),
    .bm_valid(bm_valid),
    .branch_metric(branch_metric),
    .acs_valid(acs_valid),
    .path_metric(path_metric),
    .decision(decision),
    .delta(delta)
  );

  pdnp_sova u_sova (
    .clk(clk_sym),
    .rst(rst_sym),
    .acs_valid(acs_valid),
    .path_metric(path_metric),
    .decision(decision),
    .delta(delta),
    .step_samples(step_samples),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .llr_hard(llr_hard),
    .record_valid(record_valid),
    .record(record)
  );

  // adaptation
  coef_shadow_t [NUM_CONDITIONS-1:0] shadow;
  logic [1:0] lms_write;
  logic [1:0][CONDITION_BITS-1:0] lms_condition;
  logic [3:0] lms_fields;
  coef_shadow_t [1:0] lms_value;
  logic load_valid;
  logic [1:0] load_word;
  logic [1:0][63:0] load_data;
  logic coef_write;
  logic [CONDITION_BITS-1:0] coef_condition;
  logic [1:0] coef_field;
  logic [15:0] coef_value;

  pdnp_coef_bank #(
    .NUM_CONDITIONS(NUM_CONDITIONS)
  ) u_bank (
    .clk_sym(clk_sym),
    .clk_half(clk_half),
    .rst_half(rst_half),
    .lms_write(lms_write),
    .lms_condition(lms_condition),
    .lms_fields(lms_fields),
    .lms_value(lms_value),
    .load_valid(load_valid),
    .load_word(load_word),
    .load_data(load_data),
    .ring_write(coef_write),
    .ring_condition(coef_condition),
    .ring_field(coef_field),
    .ring_value(coef_value),
    .shadow(shadow),
    .active(active)
  );

  pdnp_lms #(
    .NUM_CONDITIONS(NUM_CONDITIONS)
  ) u_lms (
    .clk_sym(clk_sym),
    .rst_sym(rst_sym),
    .clk_half(clk_half),
    .rst_half(rst_half),
    .record_valid(record_valid),
    .record(record),
    .levels(levels),
    .condition_map(condition_map),
    .tap_en(tap_en),
    .bias_en(bias_en),
    .ivar_en(ivar_en),
    .mu_tap(mu_tap),
    .mu_bias(mu_bias),
    .mu_ivar(mu_ivar),
    .shadow(shadow),
    .write(lms_write),
    .write_condition(lms_condition),
    .write_fields(lms_fields),
    .write_value(lms_value)
  );

  // statistics and coefficient memories
  logic clear_start;
  logic statmem_read;
  logic [1:0] statmem_select;
  logic [5:0] statmem_address;
  logic [63:0] statmem_read_data;
  logic stats_busy;
  logic clear_busy;
  logic load_start;
  logic [6:0] load_set;
  logic coefmem_access;
  logic coefmem_write;
  logic coefmem_select;
  logic [7:0] coefmem_address;
  logic [63:0] coefmem_data;
  logic [63:0] coefmem_read_data;
  logic loader_busy;

  pdnp_stats u_stats (
    .clk_sym(clk_sym),
    .rst_sym(rst_sym),
    .clk_qtr(clk_qtr),
    .rst_qtr(rst_qtr),
    .scan_en(scan_en),
    .phase(phase),
    .record_valid(record_valid),
    .record_pattern(record.bits[6:1]),
    .record_sample(record.y_first),
    .levels(levels),
    .stats_en(stats_en),
    .clear_start(clear_start),
    .read_enable(statmem_read),
    .read_memory(statmem_select),
    .read_address(statmem_address),
    .read_data(statmem_read_data),
    .stats_busy(stats_busy),
    .clear_busy(clear_busy)
  );

  pdnp_coef_loader u_loader (
    .clk_qtr(clk_qtr),
    .rst_qtr(rst_qtr),
    .scan_en(scan_en),
    .load_start(load_start),
    .load_set(load_set),
    .access_enable(coefmem_access),
    .access_write(coefmem_write),
    .access_memory(coefmem_select),
    .access_address(coefmem_address),
    .access_data(coefmem_data),
    .access_read_data(coefmem_read_data),
    .loader_busy(loader_busy),
    .load_valid(load_valid),
    .load_word(load_word),
    .load_data(load_data)
  );

  // register file and ring node
  logic request;
  logic request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic acknowledge;
  logic [1:0] answer_status;
  logic [31:0] answer_data;

  pdnp_regs #(
    .NUM_CONDITIONS(NUM_CONDITIONS)
  ) u_regs (
    .clk_qtr(clk_qtr),
    .rst_qtr(rst_qtr),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .answer_status(answer_status),
    .answer_data(answer_data),
    .tap_en(tap_en),
    .bias_en(bias_en),
    .ivar_en(ivar_en),
    .stats_en(stats_en),
    .mu_tap(mu_tap),
    .mu_bias(mu_bias),
    .mu_ivar(mu_ivar),
    .levels(levels),
    .condition_map(condition_map),
    .shadow(shadow),
    .coef_write(coef_write),
    .coef_condition(coef_condition),
    .coef_field(coef_field),
    .coef_value(coef_value),
    .loader_busy(loader_busy),
    .load_start(load_start),
    .load_set(load_set),
    .coefmem_access(coefmem_access),
    .coefmem_write(coefmem_write),
    .coefmem_select(coefmem_select),
    .coefmem_address(coefmem_address),
    .coefmem_data(coefmem_data),
    .coefmem_read_data(coefmem_read_data),
    .stats_busy(stats_busy),
    .clear_busy(clear_busy),
    .clear_start(clear_start),
    .statmem_read(statmem_read),
    .statmem_select(statmem_select),
    .statmem_address(statmem_address),
    .statmem_read_data(statmem_read_data)
  );

  pdnp_ring u_ring (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_node_id(ring_node_id),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .read_path_reset(rst_sym),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .answer_status(answer_status),
    .answer_data(answer_data)
  );

  // write pass-through
  pdnp_wr_pipe u_wr_pipe (
    .clk_wr(clk_wr),
    .rst_wr_n(rst_wr_n),
    .wr_in(wr_in),
    .wr_out(wr_out)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
