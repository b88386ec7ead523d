module pdnp_ring (
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  input  logic [3:0] ring_node_id,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic read_path_reset,
  output logic request,
  output logic request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic acknowledge,
  input  logic [1:0] answer_status,
  input  logic [31:0] answer_data
);

  localparam int DEPTH = 12;
  localparam logic [3:0] COMMAND_READ = 4'd1;
  localparam logic [3:0] COMMAND_WRITE = 4'd2;
  localparam logic [1:0] DONE = 2'd1;
  localparam logic [1:0] REFUSED = 2'd2;
  localparam logic [1:0] ERROR = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACKNOWLEDGE,
    WAIT_RELEASE
  } state_t;

  logic reset_n;
  logic rst;
  logic acknowledge_seen;
  logic in_reset_seen;

  pdnp_sync u_sync_reset (
    .clk(clk_ring),
    .d(rst_ring_n),
    .q(reset_n)
  );

  pdnp_sync u_sync_acknowledge (
    .clk(clk_ring),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  pdnp_sync u_sync_read_path (
    .clk(clk_ring),
    .d(read_path_reset),
    .q(in_reset_seen)
  );

  assign rst = !reset_n;

  // forwarding line: stage 0 samples the port, stage 11 drives it
  logic [DEPTH-1:0] line_valid_q;
  logic [DEPTH-1:0][7:0] line_data_q;
  logic [DEPTH-2:1] tag_data_q;
  logic [DEPTH-2:1] tag_status_q;
  logic [DEPTH-2:1][1:0] tag_index_q;
  logic [DEPTH-2:1] tag_slot_q;
  logic [7:0] out_data;

  // frame position of the byte in stage 0
  logic live_q;
  logic gap_q;
  logic frame_q;
  logic [2:0] position_q;
  logic ours_q;
  logic read_q;
  logic slot_q;
  logic start;
  logic follow;
  logic [2:0] position;
  logic mark_data;
  logic mark_status;
  logic read_event;
  logic write_event;

  assign start = line_valid_q[0] && gap_q;
  assign follow = line_valid_q[0] && frame_q && position_q != 3'd7;
  assign position = start ? 3'd0 : position_q + 3'd1;
  assign mark_data = follow && ours_q && read_q && position >= 3'd3 && position <= 3'd6;
  assign mark_status = follow && ours_q && position == 3'd7;
  assign read_event = follow && ours_q && read_q && position == 3'd2;
  assign write_event = follow && ours_q && !read_q && position == 3'd7;

  // a frame starts only after a low cycle sampled out of reset
  always_ff @(posedge clk_ring) begin
    if (rst) begin
      live_q <= 1'b0;
      gap_q <= 1'b0;
      frame_q <= 1'b0;
      position_q <= '0;
      ours_q <= 1'b0;
      read_q <= 1'b0;
      slot_q <= 1'b0;
    end else begin
      live_q <= 1'b1;
      gap_q <= live_q && !line_valid_q[0];
      frame_q <= start || follow;
      position_q <= position;
      if (start) begin
        ours_q <= line_data_q[0][7:4] == ring_node_id
                  && (line_data_q[0][3:0] == COMMAND_READ || line_data_q[0][3:0] == COMMAND_WRITE);
        read_q <= line_data_q[0][3:0] == COMMAND_READ;
        slot_q <= !slot_q;
      end
    end
  end

  // answer slots, one for each of two frames in the line
  logic [1:0] slot_full_q;
  logic [1:0] slot_done_q;
  logic [1:0][1:0] slot_status_q;
  logic [1:0][31:0] slot_data_q;
  logic expire;
  logic out_slot;

  assign out_slot = tag_slot_q[DEPTH-2];
  assign expire = (tag_status_q[DEPTH-2] || (tag_data_q[DEPTH-2] && tag_index_q[DEPTH-2] == 2'd0))
                  && !slot_done_q[out_slot];

  // request handshake
  state_t state_q;
  logic pending_slot_q;
  logic request_event;
  logic busy;

  assign request_event = read_event || write_event;
  assign busy = state_q != IDLE || acknowledge_seen;

  always_ff @(posedge clk_ring) begin
    if (rst) begin
      state_q <= IDLE;
      request <= 1'b0;
      pending_slot_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (request_event && !in_reset_seen && !busy) begin
            state_q <= WAIT_ACKNOWLEDGE;
            request <= 1'b1;
            pending_slot_q <= slot_q;
          end
        end
        WAIT_ACKNOWLEDGE: begin
          if (acknowledge_seen || slot_done_q[pending_slot_q]) begin
            state_q <= WAIT_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // held for the register file, loaded only for a new request
  always_ff @(posedge clk_ring) begin
    if (state_q == IDLE && request_event && !in_reset_seen && !busy) begin
      request_write <= write_event;
      if (write_event) begin
        request_address <= {line_data_q[6], line_data_q[5]};
        request_data <= {line_data_q[4], line_data_q[3], line_data_q[2], line_data_q[1]};
      end else begin
        request_address <= {line_data_q[1], line_data_q[0]};
      end
    end
  end

  // a handshake cut by a read path reset is given up when its answer is due, and the
  // first data byte of a read or the status byte of a write then leaves as an error
  always_ff @(posedge clk_ring) begin
    if (rst) begin
      slot_full_q <= '0;
      slot_done_q <= '0;
      slot_status_q <= '0;
      slot_data_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (start && slot_q != 1'(s)) begin
          slot_full_q[s] <= 1'b0;
          slot_done_q[s] <= 1'b0;
        end else if (expire && out_slot == 1'(s)) begin
          slot_done_q[s] <= 1'b1;
          slot_status_q[s] <= ERROR;
        end else if (request_event && slot_q == 1'(s) && (in_reset_seen || busy)) begin
          slot_done_q[s] <= 1'b1;
          slot_status_q[s] <= in_reset_seen ? ERROR : REFUSED;
        end else if (state_q == WAIT_ACKNOWLEDGE && acknowledge_seen && pending_slot_q == 1'(s)
                     && !slot_done_q[s]) begin
          slot_done_q[s] <= 1'b1;
          slot_status_q[s] <= answer_status;
          slot_data_q[s] <= answer_data;
        end
        if (mark_status && slot_q == 1'(s)) begin
          slot_full_q[s] <= 1'b1;
        end
      end
    end
  end

  // substitution on the way into the output register
  always_comb begin
    out_data = line_data_q[DEPTH-2];
    if (tag_status_q[DEPTH-2]) begin
      out_data = slot_done_q[out_slot] ? {6'b0, slot_status_q[out_slot]} : {6'b0, ERROR};
    end else if (tag_data_q[DEPTH-2] && slot_full_q[out_slot]) begin
      out_data = '0;
      if (slot_done_q[out_slot] && slot_status_q[out_slot] == DONE) begin
        out_data = slot_data_q[out_slot][{~tag_index_q[DEPTH-2], 3'b000} +: 8];
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (rst) begin
      line_valid_q <= '0;
      line_data_q <= '0;
      tag_data_q <= '0;
      tag_status_q <= '0;
      tag_index_q <= '0;
      tag_slot_q <= '0;
    end else begin
      line_valid_q <= {line_valid_q[DEPTH-2:0], ring_in_valid};
      line_data_q <= {out_data, line_data_q[DEPTH-3:0], ring_in_data};
      tag_data_q <= {tag_data_q[DEPTH-3:1], mark_data};
      tag_status_q <= {tag_status_q[DEPTH-3:1], mark_status};
      tag_index_q <= {tag_index_q[DEPTH-3:1], 2'(position - 3'd3)};
      tag_slot_q <= {tag_slot_q[DEPTH-3:1], slot_q};
    end
  end

  assign ring_out_valid = line_valid_q[DEPTH-1];
  assign ring_out_data = line_data_q[DEPTH-1];

endmodule
