module pdnp_coef_loader (
  input  logic clk_qtr,
  input  logic rst_qtr,
  input  logic scan_en,
  input  logic load_start,
  input  logic [6:0] load_set,
  input  logic access_enable,
  input  logic access_write,
  input  logic access_memory,
  input  logic [7:0] access_address,
  input  logic [63:0] access_data,
  output logic [63:0] access_read_data,
  output logic loader_busy,
  output logic load_valid,
  output logic [1:0] load_word,
  output logic [1:0][63:0] load_data
);

  logic busy_q;
  logic reading_q;
  logic [1:0] read_word_q;
  logic [7:0] address_q;
  logic load_valid_q;
  logic [1:0] load_word_q;
  logic [1:0] ram_enable;
  logic [1:0] ram_write;
  logic [7:0] ram_address;
  logic [1:0][63:0] ram_data;

  // three words of both memories, each written to the bank while the next is read
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      busy_q <= 1'b0;
      reading_q <= 1'b0;
      load_valid_q <= 1'b0;
    end else if (load_start) begin
      busy_q <= 1'b1;
      reading_q <= 1'b1;
      load_valid_q <= 1'b0;
    end else begin
      if (reading_q && read_word_q == 2'd2) begin
        reading_q <= 1'b0;
      end
      if (reading_q) begin
        load_valid_q <= 1'b1;
      end else if (load_valid_q) begin
        load_valid_q <= 1'b0;
        busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (load_start) begin
      read_word_q <= '0;
      address_q <= {load_set, 1'b0} + {1'b0, load_set};
    end else if (reading_q) begin
      read_word_q <= read_word_q + 2'd1;
      address_q <= address_q + 8'd1;
      load_word_q <= read_word_q;
    end
  end

  // ring access while no load runs
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ram_enable[m] = reading_q || (access_enable && access_memory == 1'(m));
      ram_write[m] = !reading_q && access_write;
    end
  end

  assign ram_address = reading_q ? address_q : access_address;

  pdnp_sram_coef u_coef_ram0 (
    .clk(clk_qtr),
    .scan_en(scan_en),
    .ce_in(ram_enable[0]),
    .we_in(ram_write[0]),
    .addr_in(ram_address),
    .wd_in(access_data),
    .rd_out(ram_data[0])
  );

  pdnp_sram_coef u_coef_ram1 (
    .clk(clk_qtr),
    .scan_en(scan_en),
    .ce_in(ram_enable[1]),
    .we_in(ram_write[1]),
    .addr_in(ram_address),
    .wd_in(access_data),
    .rd_out(ram_data[1])
  );

  assign access_read_data = ram_data[access_memory];
  assign loader_busy = busy_q;
  assign load_valid = load_valid_q;
  assign load_word = load_word_q;
  assign load_data = ram_data;

endmodule
