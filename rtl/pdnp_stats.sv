module pdnp_stats
  import pdnp_pkg::SAMPLE_BITS, pdnp_pkg::NOISE_BITS;
(
  input  logic clk_sym,
  input  logic rst_sym,
  input  logic clk_qtr,
  input  logic rst_qtr,
  input  logic scan_en,
  input  logic [1:0] phase,
  input  logic record_valid,
  input  logic [5:0] record_pattern,
  input  logic [SAMPLE_BITS-1:0] record_sample,
  input  logic [3:0][SAMPLE_BITS-1:0] levels,
  input  logic stats_en,
  input  logic clear_start,
  input  logic read_enable,
  input  logic [1:0] read_memory,
  input  logic [5:0] read_address,
  output logic [63:0] read_data,
  output logic stats_busy,
  output logic clear_busy
);

  typedef logic signed [NOISE_BITS-1:0] noise_t;

  localparam logic [13:0] COUNT_FULL = 14'h3fff;

  // gather: the record of phase j waits for the quarter edge in slot j
  logic [2:0] slot_valid_q;
  logic [2:0][5:0] slot_pattern_q;
  logic [2:0][SAMPLE_BITS-1:0] slot_sample_q;

  always_ff @(posedge clk_sym) begin
    for (int j = 0; j < 3; j++) begin
      if (rst_sym) begin
        slot_valid_q[j] <= 1'b0;
      end else if (phase == 2'(j)) begin
        slot_valid_q[j] <= record_valid;
      end
    end
  end

  always_ff @(posedge clk_sym) begin
    for (int j = 0; j < 3; j++) begin
      if (phase == 2'(j) && record_valid) begin
        slot_pattern_q[j] <= record_pattern;
        slot_sample_q[j] <= record_sample;
      end
    end
  end

  // the phase 3 record is still on the record lines at the quarter edge
  logic [3:0] arrival_valid;
  logic [3:0][5:0] arrival_pattern;
  logic [3:0][SAMPLE_BITS-1:0] arrival_sample;

  assign arrival_valid = {record_valid, slot_valid_q};
  assign arrival_pattern = {record_pattern, slot_pattern_q};
  assign arrival_sample = {record_sample, slot_sample_q};

  // read-modify-write lanes, one per memory
  logic accept;
  logic clear_q;
  logic [5:0] clear_address_q;
  logic [3:0] stage1_valid_q;
  logic [3:0][5:0] stage1_pattern_q;
  logic [3:0][SAMPLE_BITS-1:0] stage1_sample_q;
  logic [3:0] stage2_valid_q;
  logic [3:0][5:0] stage2_pattern_q;
  noise_t [3:0] stage2_noise_q;
  logic [3:0][11:0] stage2_square_q;
  logic [3:0] forward_q;
  logic [3:0][63:0] forward_word_q;
  noise_t [3:0] noise;
  logic [3:0][11:0] square;
  logic [3:0][63:0] memory_word;
  logic [3:0][63:0] old_word;
  logic [3:0][63:0] new_word;
  logic [3:0] ram_read;
  logic [3:0][5:0] ram_read_address;
  logic [3:0] ram_write;
  logic [3:0][5:0] ram_write_address;
  logic [3:0][63:0] ram_write_data;

  assign accept = stats_en && !clear_q && !clear_start;

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      stage1_valid_q <= '0;
      stage2_valid_q <= '0;
      forward_q <= '0;
    end else begin
      stage1_valid_q <= arrival_valid & {4{accept}};
      stage2_valid_q <= stage1_valid_q & ~{4{clear_start}};
      for (int j = 0; j < 4; j++) begin
        forward_q[j] <= stage1_valid_q[j] && stage2_valid_q[j] && stage1_pattern_q[j] == stage2_pattern_q[j];
      end
    end
  end

  always_ff @(posedge clk_qtr) begin
    stage1_pattern_q <= arrival_pattern;
    stage1_sample_q <= arrival_sample;
    stage2_pattern_q <= stage1_pattern_q;
    stage2_noise_q <= noise;
    stage2_square_q <= square;
    forward_word_q <= new_word;
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      noise[j] = NOISE_BITS'($signed(stage1_sample_q[j])) - NOISE_BITS'($signed(levels[stage1_pattern_q[j][1:0]]));
      square[j] = noise[j] * noise[j];
    end
  end

  // a sample after one of the same pattern takes the word being written
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      old_word[j] = forward_q[j] ? forward_word_q[j] : memory_word[j];
      if (old_word[j][13:0] == COUNT_FULL) begin
        new_word[j] = old_word[j];
      end else begin
        new_word[j][13:0] = old_word[j][13:0] + 14'd1;
        new_word[j][34:14] = old_word[j][34:14] + 21'($signed(stage2_noise_q[j]));
        new_word[j][60:35] = old_word[j][60:35] + 26'(stage2_square_q[j]);
        new_word[j][63:61] = 3'b000;
      end
    end
  end

  // clear sweep
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      clear_q <= 1'b0;
      clear_address_q <= '0;
    end else if (clear_start) begin
      clear_q <= 1'b1;
      clear_address_q <= '0;
    end else if (clear_q) begin
      clear_q <= clear_address_q != 6'd63;
      clear_address_q <= clear_address_q + 6'd1;
    end
  end

  // memory ports
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      ram_read[j] = stage1_valid_q[j] || (read_enable && read_memory == 2'(j));
      ram_read_address[j] = stage1_valid_q[j] ? stage1_pattern_q[j] : read_address;
      ram_write[j] = clear_q || stage2_valid_q[j];
      ram_write_address[j] = clear_q ? clear_address_q : stage2_pattern_q[j];
      ram_write_data[j] = clear_q ? '0 : new_word[j];
    end
  end

  pdnp_sram_stats u_stat_ram0 (
    .rclk(clk_qtr),
    .wclk(clk_qtr),
    .scan_en(scan_en),
    .ren_in(ram_read[0]),
    .wen_in(ram_write[0]),
    .raddr_in(ram_read_address[0]),
    .waddr_in(ram_write_address[0]),
    .wdata_in(ram_write_data[0]),
    .wmask_in('1),
    .rdata_out(memory_word[0])
  );

  pdnp_sram_stats u_stat_ram1 (
    .rclk(clk_qtr),
    .wclk(clk_qtr),
    .scan_en(scan_en),
    .ren_in(ram_read[1]),
    .wen_in(ram_write[1]),
    .raddr_in(ram_read_address[1]),
    .waddr_in(ram_write_address[1]),
    .wdata_in(ram_write_data[1]),
    .wmask_in('1),
    .rdata_out(memory_word[1])
  );

  pdnp_sram_stats u_stat_ram2 (
    .rclk(clk_qtr),
    .wclk(clk_qtr),
    .scan_en(scan_en),
    .ren_in(ram_read[2]),
    .wen_in(ram_write[2]),
    .raddr_in(ram_read_address[2]),
    .waddr_in(ram_write_address[2]),
    .wdata_in(ram_write_data[2]),
    .wmask_in('1),
    .rdata_out(memory_word[2])
  );

  pdnp_sram_stats u_stat_ram3 (
    .rclk(clk_qtr),
    .wclk(clk_qtr),
    .scan_en(scan_en),
    .ren_in(ram_read[3]),
    .wen_in(ram_write[3]),
    .raddr_in(ram_read_address[3]),
    .waddr_in(ram_write_address[3]),
    .wdata_in(ram_write_data[3]),
    .wmask_in('1),
    .rdata_out(memory_word[3])
  );

  assign read_data = memory_word[read_memory];
  assign stats_busy = stats_en || (|stage1_valid_q) || (|stage2_valid_q);
  assign clear_busy = clear_q;

endmodule
