module pdnp_regs
  import pdnp_pkg::SAMPLE_BITS, pdnp_pkg::CONDITION_BITS, pdnp_pkg::NUM_HYPOTHESES, pdnp_pkg::NUM_HEAD_SETS,
         pdnp_pkg::coef_shadow_t;
#(
  parameter int NUM_CONDITIONS = pdnp_pkg::NUM_CONDITIONS
) (
  input  logic clk_qtr,
  input  logic rst_qtr,
  input  logic request,
  input  logic request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic acknowledge,
  output logic [1:0] answer_status,
  output logic [31:0] answer_data,
  output logic tap_en,
  output logic bias_en,
  output logic ivar_en,
  output logic stats_en,
  output logic [3:0] mu_tap,
  output logic [3:0] mu_bias,
  output logic [3:0] mu_ivar,
  output logic [3:0][SAMPLE_BITS-1:0] levels,
  output logic [NUM_HYPOTHESES-1:0][CONDITION_BITS-1:0] condition_map,
  input  coef_shadow_t [NUM_CONDITIONS-1:0] shadow,
  output logic coef_write,
  output logic [CONDITION_BITS-1:0] coef_condition,
  output logic [1:0] coef_field,
  output logic [15:0] coef_value,
  input  logic loader_busy,
  output logic load_start,
  output logic [6:0] load_set,
  output logic coefmem_access,
  output logic coefmem_write,
  output logic coefmem_select,
  output logic [7:0] coefmem_address,
  output logic [63:0] coefmem_data,
  input  logic [63:0] coefmem_read_data,
  input  logic stats_busy,
  input  logic clear_busy,
  output logic clear_start,
  output logic statmem_read,
  output logic [1:0] statmem_select,
  output logic [5:0] statmem_address,
  input  logic [63:0] statmem_read_data
);

  localparam logic [1:0] DONE = 2'd1;
  localparam logic [1:0] REFUSED = 2'd2;
  localparam logic [1:0] ERROR = 2'd3;
  localparam logic [31:0] ID_VALUE = {16'h5044, 8'h01, 8'(NUM_CONDITIONS)};
  localparam logic [11:0] STEP_RESET = 12'h668;
  localparam logic [3:0][SAMPLE_BITS-1:0] LEVEL_RESET = {6'sd24, -6'sd8, 6'sd8, -6'sd24};

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    ANSWER,
    RELEASE
  } state_t;

  // request handshake
  logic request_seen;
  logic armed_q;
  state_t state_q;
  logic write_q;
  logic [15:0] address_q;
  logic [31:0] data_q;

  pdnp_sync u_sync_request (
    .clk(clk_qtr),
    .d(request),
    .q(request_seen)
  );

  // after a reset a request line that is still high belongs to an earlier request
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      armed_q <= 1'b0;
    end else if (!request_seen) begin
      armed_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (state_q == IDLE && armed_q && request_seen) begin
      write_q <= request_write;
      address_q <= request_address;
      data_q <= request_data;
    end
  end

  // address decode
  logic is_id;
  logic is_ctrl;
  logic is_step;
  logic is_status;
  logic is_command;
  logic is_head;
  logic is_level;
  logic is_map;
  logic is_coef;
  logic is_statmem;
  logic is_coefmem;
  logic known;
  logic error;
  logic refused;
  logic execute;

  assign is_id = address_q == 16'h0000;
  assign is_ctrl = address_q == 16'h0001;
  assign is_step = address_q == 16'h0002;
  assign is_status = address_q == 16'h0003;
  assign is_command = address_q == 16'h0004;
  assign is_head = address_q == 16'h0005;
  assign is_level = address_q[15:2] == 14'h0002;
  assign is_map = address_q[15:4] == 12'h001;
  assign is_coef = address_q[15:6] == 10'h004 && address_q[5:2] < CONDITION_BITS'(NUM_CONDITIONS);
  assign is_statmem = address_q[15:9] == 7'h08;
  assign is_coefmem = address_q[15:10] == 6'h08;
  assign known = is_id || is_ctrl || is_step || is_status || is_command || is_head || is_level || is_map || is_coef
                 || is_statmem || is_coefmem;

  assign error = !known
                 || (write_q && (is_id || is_status || is_statmem))
                 || (write_q && is_map && data_q[3:0] >= CONDITION_BITS'(NUM_CONDITIONS))
                 || (write_q && is_head && data_q[6:0] >= 7'(NUM_HEAD_SETS));
  assign refused = (loader_busy && (is_coefmem || (write_q && (is_coef || is_head))))
                   || (!write_q && is_statmem && (stats_busy || clear_busy))
                   || (write_q && is_command && data_q[0] && clear_busy);

  // nothing takes effect at an edge that resets the register file, so a request cut
  // by the reset either completes with its acknowledge or leaves no trace
  assign execute = state_q == EXECUTE && !rst_qtr && !error && !refused;

  // configuration registers
  logic [3:0] ctrl_q;
  logic [11:0] step_q;
  logic [6:0] head_q;
  logic [3:0][SAMPLE_BITS-1:0] level_q;
  logic [NUM_HYPOTHESES-1:0][CONDITION_BITS-1:0] map_q;
  logic [31:0] coefmem_low_q;
  logic coef_write_q;

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      ctrl_q <= '0;
      step_q <= STEP_RESET;
      head_q <= '0;
      level_q <= LEVEL_RESET;
      for (int h = 0; h < NUM_HYPOTHESES; h++) begin
        map_q[h] <= CONDITION_BITS'(h % NUM_CONDITIONS);
      end
      coefmem_low_q <= '0;
      coef_write_q <= 1'b0;
    end else begin
      coef_write_q <= execute && write_q && is_coef;
      if (execute && write_q) begin
        if (is_ctrl) begin
          ctrl_q <= data_q[3:0];
        end
        if (is_step) begin
          step_q <= data_q[11:0];
        end
        if (is_head) begin
          head_q <= data_q[6:0];
        end
        if (is_level) begin
          level_q[address_q[1:0]] <= data_q[SAMPLE_BITS-1:0];
        end
        if (is_map) begin
          map_q[address_q[3:0]] <= data_q[CONDITION_BITS-1:0];
        end
        if (is_coefmem && !address_q[0]) begin
          coefmem_low_q <= data_q;
        end
      end
    end
  end

  // sequence and answer
  logic [31:0] read_value;
  logic [15:0] coef_read;

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (armed_q && request_seen) begin
            state_q <= EXECUTE;
          end
        end
        EXECUTE: begin
          state_q <= ANSWER;
        end
        ANSWER: begin
          state_q <= RELEASE;
        end
        default: begin
          if (!request_seen) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // the acknowledge has no reset and falls only with the request, so an executed
  // request is acknowledged even when the read path reset follows at once
  always_ff @(posedge clk_qtr) begin
    acknowledge <= request_seen && (acknowledge || state_q == ANSWER);
  end

  // the answer is held while the acknowledge is high
  always_ff @(posedge clk_qtr) begin
    if (state_q == EXECUTE) begin
      answer_status <= error ? ERROR : (refused ? REFUSED : DONE);
    end
    if (state_q == ANSWER) begin
      answer_data <= (answer_status == DONE && !write_q) ? read_value : '0;
    end
  end

  always_comb begin
    coef_read = '0;
    for (int c = 0; c < NUM_CONDITIONS; c++) begin
      if (address_q[5:2] == CONDITION_BITS'(c)) begin
        case (address_q[1:0])
          2'd0: coef_read = shadow[c].p1;
          2'd1: coef_read = shadow[c].p2;
          2'd2: coef_read = shadow[c].bias;
          default: coef_read = shadow[c].var_inv;
        endcase
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_ctrl) begin
      read_value[3:0] = ctrl_q;
    end
    if (is_step) begin
      read_value[11:0] = step_q;
    end
    if (is_status) begin
      read_value[2:0] = {stats_busy, clear_busy, loader_busy};
    end
    if (is_head) begin
      read_value[6:0] = head_q;
    end
    if (is_level) begin
      read_value[SAMPLE_BITS-1:0] = level_q[address_q[1:0]];
    end
    if (is_map) begin
      read_value[CONDITION_BITS-1:0] = map_q[address_q[3:0]];
    end
    if (is_coef) begin
      read_value[15:0] = coef_read;
    end
    if (is_statmem) begin
      read_value = address_q[0] ? statmem_read_data[63:32] : statmem_read_data[31:0];
    end
    if (is_coefmem) begin
      read_value = address_q[0] ? coefmem_read_data[63:32] : coefmem_read_data[31:0];
    end
  end

  // outputs to the units
  assign tap_en = ctrl_q[0];
  assign bias_en = ctrl_q[1];
  assign ivar_en = ctrl_q[2];
  assign stats_en = ctrl_q[3];
  assign mu_tap = step_q[3:0];
  assign mu_bias = step_q[7:4];
  assign mu_ivar = step_q[11:8];
  assign levels = level_q;
  assign condition_map = map_q;

  assign coef_write = coef_write_q;
  assign coef_condition = address_q[5:2];
  assign coef_field = address_q[1:0];
  assign coef_value = data_q[15:0];

  assign load_start = execute && write_q && is_head;
  assign load_set = data_q[6:0];

  assign coefmem_access = execute && is_coefmem && !(write_q && !address_q[0]);
  assign coefmem_write = write_q;
  assign coefmem_select = address_q[9];
  assign coefmem_address = address_q[8:1];
  assign coefmem_data = {data_q, coefmem_low_q};

  assign clear_start = execute && write_q && is_command && data_q[0];

  assign statmem_read = execute && is_statmem;
  assign statmem_select = address_q[8:7];
  assign statmem_address = address_q[6:1];

endmodule
