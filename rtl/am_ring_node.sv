// Ring node that forwards the ring and serves the frames addressed to it.
module am_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_din,
  output logic [7:0]  ring_dout,
  output logic        req,
  output logic [7:0]  req_command,
  output logic [15:0] req_address,
  output logic [31:0] req_data,
  input  logic        ack,
  input  logic [31:0] ack_data,
  input  logic [2:0]  ack_status,
  input  logic        core_alive
);

  localparam int DELAY = 16;
  localparam int SLOTS = 2;

  localparam logic [7:0] FRAME_START = 8'hA5;
  localparam logic [3:0] OP_READ = 4'd1;

  localparam logic [2:0] STATUS_DONE = 3'd1;
  localparam logic [2:0] STATUS_CORE_RESET = 3'd3;
  localparam logic [2:0] STATUS_BUSY = 3'd4;
  localparam logic [2:0] STATUS_LATE = 3'd5;
  localparam logic [2:0] STATUS_CUT = 3'd7;

  typedef enum logic [1:0] {
    TAG_NONE,
    TAG_DATA,
    TAG_STATUS
  } tag_t;

  typedef enum logic [1:0] {
    HS_IDLE,
    HS_LAUNCH,
    HS_WAIT,
    HS_RELEASE
  } handshake_t;

  // SYNCHRONIZERS

  logic ack_seen;
  logic core_ready;

  am_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  am_sync u_core_alive_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_alive),
    .q     (core_ready)
  );

  // DELAY LINE

  logic [7:0] line [DELAY];
  tag_t       line_tag [DELAY-1];
  logic       line_slot [DELAY-1];

  // FRAME PARSER

  logic [3:0] byte_index;     // frame position of the byte on ring_din, 0 outside a frame
  logic       frame_served;
  logic       frame_read;
  logic       frame_accepted;
  logic       frame_slot;
  logic [2:0] frame_refusal;

  logic in_frame;
  logic frame_start;
  logic request_point;

  assign in_frame = byte_index != 4'd0;
  assign frame_start = !in_frame && ring_din == FRAME_START;
  assign request_point = frame_served && (frame_read ? byte_index == 4'd4 : byte_index == 4'd8);

  // ACCESS DECISION

  handshake_t handshake;
  logic       handshake_slot;

  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_left;  // status byte has left the node
  logic [SLOTS-1:0] slot_done;
  logic [SLOTS-1:0] slot_missed;
  logic [2:0]       slot_status [SLOTS];
  logic [31:0]      slot_data [SLOTS];

  logic free_slot;
  logic have_slot;
  logic can_start;
  logic start;
  logic refuse;
  logic [2:0] refusal_code;

  assign free_slot = slot_busy[0];
  assign have_slot = !slot_busy[0] || !slot_busy[1];
  assign can_start = handshake == HS_IDLE && !ack_seen && have_slot;
  assign start = request_point && core_ready && can_start;
  assign refuse = request_point && !start;
  assign refusal_code = core_ready ? STATUS_BUSY : STATUS_CORE_RESET;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_index <= 4'd0;
      frame_served <= 1'b0;
      frame_read <= 1'b0;
      frame_accepted <= 1'b0;
      frame_slot <= 1'b0;
      frame_refusal <= 3'd0;
    end else begin
      if (frame_start) begin
        byte_index <= 4'd1;
        frame_served <= 1'b0;
        frame_accepted <= 1'b0;
        frame_refusal <= 3'd0;
      end else if (in_frame) begin
        byte_index <= byte_index == 4'd9 ? 4'd0 : byte_index + 4'd1;
      end

      if (byte_index == 4'd1) begin
        frame_served <= ring_din == 8'h00;
      end

      if (byte_index == 4'd2) begin
        frame_read <= ring_din[7:4] == OP_READ;
      end

      if (start) begin
        frame_accepted <= 1'b1;
        frame_slot <= free_slot;
      end

      if (refuse) begin
        frame_refusal <= refusal_code;
      end
    end
  end

  // HELD REQUEST
  // Loaded one edge before req rises and never reset. A ring reset cannot
  // change a word that the core is sampling.

  always_ff @(posedge ring_clk) begin
    if (start) begin
      if (frame_read) begin
        req_command <= line[1];
        req_address <= {line[0], ring_din};
      end else begin
        req_command <= line[5];
        req_address <= {line[4], line[3]};
        req_data <= {line[2], line[1], line[0], ring_din};
      end
    end
  end

  // HANDSHAKE

  logic capture;
  logic cut;

  assign capture = handshake == HS_WAIT && ack_seen;
  assign cut = handshake == HS_WAIT && !ack_seen && !core_ready;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      handshake <= HS_IDLE;
      handshake_slot <= 1'b0;
      req <= 1'b0;
    end else begin
      case (handshake)
        HS_IDLE: begin
          if (start) begin
            handshake <= HS_LAUNCH;
            handshake_slot <= free_slot;
          end
        end
        HS_LAUNCH: begin
          handshake <= HS_WAIT;
          req <= 1'b1;
        end
        HS_WAIT: begin
          if (capture || cut) begin
            handshake <= HS_RELEASE;
            req <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen) begin
            handshake <= HS_IDLE;
          end
        end
      endcase
    end
  end

  // OUTPUT SUBSTITUTION

  logic [1:0] data_byte;
  logic [1:0] data_lane;
  logic       out_slot;
  logic [2:0] out_status;
  logic [7:0] out_byte;

  assign out_slot = line_slot[DELAY-2];
  assign data_lane = 2'd3 - data_byte;

  always_comb begin
    if (!slot_done[out_slot]) begin
      out_status = STATUS_LATE;
    end else if (slot_status[out_slot] != STATUS_CUT && slot_missed[out_slot]) begin
      out_status = STATUS_LATE;
    end else begin
      out_status = slot_status[out_slot];
    end
  end

  always_comb begin
    out_byte = line[DELAY-2];
    if (line_tag[DELAY-2] == TAG_STATUS) begin
      out_byte = {5'd0, out_status};
    end else if (line_tag[DELAY-2] == TAG_DATA) begin
      if (slot_done[out_slot] && slot_status[out_slot] == STATUS_DONE) begin
        out_byte = slot_data[out_slot][8*data_lane +: 8];
      end
    end
  end

  // RESULT SLOTS

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      slot_busy <= '0;
      slot_left <= '0;
      slot_done <= '0;
      slot_missed <= '0;
      data_byte <= 2'd0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_status[s] <= 3'd0;
        slot_data[s] <= 32'd0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_busy[s] && slot_left[s] && !(handshake != HS_IDLE && handshake_slot == 1'(s))) begin
          slot_busy[s] <= 1'b0;
        end
      end

      if (start) begin
        slot_busy[free_slot] <= 1'b1;
        slot_left[free_slot] <= 1'b0;
        slot_done[free_slot] <= 1'b0;
        slot_missed[free_slot] <= 1'b0;
      end

      if (capture && !slot_left[handshake_slot]) begin
        slot_done[handshake_slot] <= 1'b1;
        slot_status[handshake_slot] <= ack_status;
        slot_data[handshake_slot] <= ack_data;
      end

      if (cut && !slot_left[handshake_slot]) begin
        slot_done[handshake_slot] <= 1'b1;
        slot_status[handshake_slot] <= STATUS_CUT;
      end

      if (line_tag[DELAY-2] == TAG_DATA) begin
        data_byte <= data_byte + 2'd1;
        if (!slot_done[out_slot]) begin
          slot_missed[out_slot] <= 1'b1;
        end
      end

      if (line_tag[DELAY-2] == TAG_STATUS) begin
        slot_left[out_slot] <= 1'b1;
      end
    end
  end

  // DELAY LINE ENTRY AND SHIFT

  logic [7:0] in_byte;
  tag_t       in_tag;

  always_comb begin
    in_byte = ring_din;
    if (byte_index == 4'd1) begin
      in_byte = ring_din - 8'd1;
    end else if (byte_index == 4'd9 && frame_refusal != 3'd0) begin
      in_byte = {5'd0, frame_refusal};
    end
  end

  always_comb begin
    in_tag = TAG_NONE;
    if (frame_accepted) begin
      if (byte_index == 4'd9) begin
        in_tag = TAG_STATUS;
      end else if (frame_read && byte_index >= 4'd5) begin
        in_tag = TAG_DATA;
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      for (int i = 0; i < DELAY; i++) begin
        line[i] <= 8'd0;
      end
      for (int i = 0; i < DELAY - 1; i++) begin
        line_tag[i] <= TAG_NONE;
        line_slot[i] <= 1'b0;
      end
    end else begin
      line[0] <= in_byte;
      line_tag[0] <= in_tag;
      line_slot[0] <= frame_slot;
      for (int i = 1; i < DELAY - 1; i++) begin
        line[i] <= line[i-1];
        line_tag[i] <= line_tag[i-1];
        line_slot[i] <= line_slot[i-1];
      end
      line[DELAY-1] <= out_byte;
    end
  end

  assign ring_dout = line[DELAY-1];

endmodule
