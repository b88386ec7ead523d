`timescale 1ns / 1ps

module loop_tb;

  localparam logic [3:0] NODE = 4'h9;
  localparam int LIMIT = 14;
  localparam int STREAM_CYCLES = 6000;
  localparam int LEAST_UPDATES = 500;

  import pdnp_pkg::NUM_CONDITIONS;
  import pdnp_pkg::NUM_HYPOTHESES;
  import pdnp_pkg::coef_shadow_t;

  // clocks, with the ring clock off the clk_sym edges
  logic clk_sym = 1'b0;
  logic clk_wr = 1'b0;
  logic clk_ring = 1'b0;

  always #0.5 clk_sym = !clk_sym;
  always #1.0 clk_wr = !clk_wr;

  initial begin
    #0.3;
    forever #5.0 clk_ring = !clk_ring;
  end

  logic rst_sym_n = 1'b1;
  logic rst_wr_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic smp_valid = 1'b0;
  logic [11:0] smp_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic llr_valid;
  logic [11:0] llr_data;
  logic [1:0] llr_hard;
  logic [143:0] wr_out;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [15:0] scan_out;

  pdnp dut (
    .clk_sym(clk_sym),
    .clk_wr(clk_wr),
    .clk_ring(clk_ring),
    .rst_sym_n(rst_sym_n),
    .rst_wr_n(rst_wr_n),
    .rst_ring_n(rst_ring_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .llr_hard(llr_hard),
    .wr_in(144'd0),
    .wr_out(wr_out),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node_id(NODE),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // status byte of each frame that comes back on the ring
  int out_bytes = 0;
  logic [7:0] last_status = '0;

  always @(posedge clk_ring) begin
    if (ring_out_valid) begin
      out_bytes++;
      if (out_bytes == 8)
        last_status = ring_out_data;
    end else begin
      out_bytes = 0;
    end
  end

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] frame;
    frame = {NODE, 4'h2, address, data, 8'h00};
    last_status = '0;
    for (int k = 0; k < 8; k++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = frame[63-8*k-:8];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    repeat (16)
      @(negedge clk_ring);
    if (last_status !== 8'h01)
      $fatal(1, "FAIL ring write of %08h to %04h came back with status %02h", data, address, last_status);
  endtask

  // samples of a two-tap target with the reset levels and some noise
  function automatic logic [5:0] sample(input logic previous, input logic current);
    int level;
    int value;
    case ({previous, current})
      2'b00: level = -24;
      2'b01: level = 8;
      2'b10: level = -8;
      default: level = 24;
    endcase
    value = level + $urandom_range(10) - 5;
    return 6'(value);
  endfunction

  logic last_bit = 1'b0;

  task automatic stream(input int cycles);
    logic [1:0] bits;
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk_sym);
      smp_valid = $urandom_range(9) != 0;
      bits = 2'($urandom);
      smp_data = {sample(bits[0], bits[1]), sample(last_bit, bits[0])};
      if (smp_valid)
        last_bit = bits[1];
    end
    @(negedge clk_sym);
    smp_valid = 1'b0;
  endtask

  // measurement
  // Each clk_sym edge reads the design as it stood before the edge. A record seen there was
  // registered at the edge before, one edge after its step. A capture and the write that it
  // leads to are paired in order, since the three LMS stages carry every capture to one write.
  typedef struct {
    int step_edge;
    int write_edge;
    int condition;
    logic [31:0] expected;
  } update_t;

  int edge_index = 0;
  bit measuring = 0;
  int newest_step = -1;
  int captured [$];
  update_t pending [$];
  int updates = 0;
  int unchanged = 0;
  int worst = -1;
  int best = 1 << 30;

  function automatic logic [31:0] active_bytes(input coef_shadow_t shadow);
    return {shadow.p1[15:8], shadow.p2[15:8], shadow.bias[15:8], shadow.var_inv[15:8]};
  endfunction

  always @(posedge clk_sym) begin
    bit record;
    bit take;
    logic [1:0] write;
    logic [1:0][3:0] write_condition;
    coef_shadow_t [1:0] write_value;
    coef_shadow_t [NUM_CONDITIONS-1:0] shadow;
    logic [NUM_HYPOTHESES-1:0][3:0] condition_map;
    pdnp_pkg::coef_active_t [NUM_HYPOTHESES-1:0] selected;
    bit half_edge;
    int step_edge;
    int latency;

    record = dut.u_sova.record_valid;
    take = dut.u_lms.take;
    write = dut.u_lms.write;
    write_condition = dut.u_lms.write_condition;
    write_value = dut.u_lms.write_value;
    shadow = dut.u_bank.shadow;
    condition_map = dut.condition_map;
    selected = dut.u_bm_array.coef;
    #0.25;
    half_edge = dut.clk_half === 1'b1;

    if (measuring) begin
      // first edge after which a hypothesis unit of the condition holds the update
      for (int k = pending.size() - 1; k >= 0; k--) begin
        for (int h = 0; h < NUM_HYPOTHESES; h++) begin
          if (int'(condition_map[h]) == pending[k].condition &&
              {selected[h].p1, selected[h].p2, selected[h].beta, selected[h].ivar} == pending[k].expected) begin
            latency = edge_index - 1 - pending[k].step_edge;
            if (latency > worst)
              worst = latency;
            if (latency < best)
              best = latency;
            updates++;
            pending.delete(k);
            break;
          end
        end
      end
      foreach (pending[k]) begin
        if (edge_index - pending[k].write_edge > 4 * LIMIT)
          $fatal(1, "FAIL the update of condition %0d written at edge %0d never reached a hypothesis unit",
                 pending[k].condition, pending[k].write_edge);
      end

      if (record)
        newest_step = edge_index - 2;
      if (half_edge && take)
        captured.push_back(newest_step);
      if (half_edge && write[0]) begin
        if (captured.size() == 0)
          $fatal(1, "FAIL an LMS write at edge %0d follows no capture", edge_index);
        step_edge = captured.pop_front();
        for (int s = 0; s < 2; s++) begin
          update_t update;
          if (!write[s])
            continue;
          update.step_edge = step_edge;
          update.write_edge = edge_index;
          update.condition = int'(write_condition[s]);
          update.expected = active_bytes(write_value[s]);
          // an update that leaves the active bytes as they are cannot be seen
          if (update.expected == active_bytes(shadow[update.condition]))
            unchanged++;
          else
            pending.push_back(update);
        end
      end
    end
    edge_index++;
  end

  initial begin
    // the divider counter has no reset, so rst_sym_n is seen high before it falls
    repeat (4)
      @(negedge clk_sym);
    rst_sym_n = 1'b0;
    rst_wr_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (60)
      @(negedge clk_sym);
    rst_wr_n = 1'b1;
    rst_ring_n = 1'b1;
    @(negedge clk_sym);
    rst_sym_n = 1'b1;
    repeat (4)
      @(negedge clk_ring);

    // taps, bias and variance adapt with large steps, so that most updates move the active bytes
    ring_write(16'h0002, 32'h0000_0222);
    ring_write(16'h0001, 32'h0000_0007);

    measuring = 1;
    stream(STREAM_CYCLES);
    repeat (4 * LIMIT)
      @(negedge clk_sym);

    $display("CHECK %0d updates measured, %0d left the active bytes unchanged, fastest %0d cycles", updates, unchanged, best);
    $display("FIGURE adaptation_loop_cycles %0d", worst);
    if (updates < LEAST_UPDATES)
      $fatal(1, "FAIL only %0d updates were measured, fewer than %0d", updates, LEAST_UPDATES);
    if (worst > LIMIT)
      $fatal(1, "FAIL adaptation loop of %0d clk_sym cycles, limit %0d", worst, LIMIT);
    $finish;
  end

endmodule
