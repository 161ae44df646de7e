// Scrubber: reads, corrects and rewrites the golden copy and feeds the write bus.
module am_scrubber (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        gold_csb1,
  output logic [8:0]  gold_addr1,
  input  logic [31:0] gold_dout1,
  input  logic        cfg_csb0,       // configuration request for golden port 0
  input  logic        cfg_web0,
  input  logic [8:0]  cfg_addr0,
  input  logic [31:0] cfg_din0,
  output logic        gold_csb0,
  output logic        gold_web0,
  output logic [8:0]  gold_addr0,
  output logic [31:0] gold_din0,
  output logic [50:0] write_bus,      // {valid, road[7:0], pattern[41:0]}
  output logic        corrected,
  output logic        double_error,
  output logic [7:0]  double_road,
  output logic        pass_end,
  output logic        slot_end
);

  // SLOT AND ROAD COUNTERS
  logic [2:0] slot;
  logic [7:0] road;
  logic       slot_live;              // low only in the partial slot after reset
  logic       read_load;
  logic       result_load;
  logic       writeback_pending;
  logic       group_clk;

  assign slot_end = (slot == 3'd7);
  assign read_load = slot_end || (slot == 3'd0);
  assign result_load = (slot == 3'd3);

  // Reset lands on the last cycle of road 255, so the first full slot reads road 0.
  // The slot and the other registers that reach a gate enable reset
  // synchronously, and reset holds the group gate open for them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 3'd7;
      pass_end <= 1'b0;
    end else begin
      slot <= slot + 3'd1;
      pass_end <= slot_end && slot_live && (road == 8'd255);
    end
  end

  // GROUP CLOCK
  // The rest of the scrubber's own registers change only at the slot's read,
  // result and end steps, on a ring access to port 0 or with a write-back due.
  logic group_enable;

  assign group_enable = !rst_n || read_load || !gold_csb1 || result_load
                     || writeback_pending || !cfg_csb0;

  am_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_enable),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      road <= 8'd255;
      slot_live <= 1'b0;
    end else if (slot_end) begin
      road <= road + 8'd1;
      slot_live <= 1'b1;
    end
  end

  // READ STATION
  logic read_clk;

  am_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge group_clk) begin
    if (!rst_n)
      gold_csb1 <= 1'b1;
    else
      gold_csb1 <= !read_load;
  end

  always_ff @(posedge read_clk) begin
    if (slot_end)
      gold_addr1 <= {road + 8'd1, 1'b0};
    else
      gold_addr1 <= {road, 1'b1};
  end

  // WORD CAPTURE
  logic        low_clk;
  logic        high_clk;
  logic [31:0] word_low;
  logic [16:0] word_high;             // bits [63:49] of the road word are ignored

  am_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (slot == 3'd1),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  am_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (slot == 3'd2),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    word_low <= gold_dout1;
  end

  always_ff @(posedge high_clk) begin
    word_high <= gold_dout1[16:0];
  end

  // DECODE
  logic [48:0] fixed;
  logic        decode_single;
  logic        decode_double;
  logic        error_high;

  am_secded_decode u_decode (
    .word         ({word_high, word_low}),
    .corrected    (fixed),
    .single_error (decode_single),
    .double_error (decode_double),
    .error_high   (error_high)
  );

  // CANCEL BY RING WRITES
  logic ring_hit;
  logic canceled;
  logic cancel_now;

  assign ring_hit = !cfg_csb0 && !cfg_web0 && (cfg_addr0[8:1] == road);
  assign cancel_now = canceled || ring_hit;

  always_ff @(posedge group_clk) begin
    if (!rst_n)
      canceled <= 1'b0;
    else if (slot_end)
      canceled <= 1'b0;
    else if (ring_hit)
      canceled <= 1'b1;
  end

  // RESULT AND WRITE-BACK STATION
  logic        result_clk;
  logic        result_single;
  logic        result_double;
  logic [41:0] result_pattern;
  logic [8:0]  writeback_addr;
  logic [31:0] writeback_data;

  am_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_single <= 1'b0;
      result_double <= 1'b0;
    end else if (result_load) begin
      result_single <= decode_single;
      result_double <= decode_double;
    end
  end

  // A double error sends the road as unused, 127 on every layer.
  always_ff @(posedge result_clk) begin
    result_pattern <= decode_double ? {42{1'b1}} : fixed[41:0];
    writeback_addr <= {road, error_high};
    writeback_data <= error_high ? {15'd0, fixed[48:32]} : fixed[31:0];
  end

  // The write-back waits while the ring holds port 0 and is dropped at the end
  // of the slot. Its select takes a synchronous reset only.
  always_ff @(posedge group_clk) begin
    if (!rst_n)
      writeback_pending <= 1'b0;
    else if (result_load)
      writeback_pending <= decode_single && !cancel_now;
    else
      writeback_pending <= writeback_pending && !cfg_csb0 && !ring_hit && !slot_end;
  end

  // GOLDEN PORT 0
  assign gold_csb0 = cfg_csb0 && !writeback_pending;
  assign gold_web0 = cfg_csb0 ? 1'b0 : cfg_web0;
  assign gold_addr0 = cfg_csb0 ? writeback_addr : cfg_addr0;
  assign gold_din0 = cfg_csb0 ? writeback_data : cfg_din0;

  // WRITE BUS
  logic       send;
  logic       bus_clk;
  logic       bus_valid;
  logic [7:0] bus_road;
  logic [41:0] bus_pattern;

  assign send = slot_end && slot_live && !cancel_now;

  am_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      corrected <= 1'b0;
      double_error <= 1'b0;
    end else begin
      bus_valid <= send;
      corrected <= send && result_single;
      double_error <= send && result_double;
    end
  end

  always_ff @(posedge bus_clk) begin
    bus_road <= road;
    bus_pattern <= result_pattern;
  end

  assign write_bus = {bus_valid, bus_road, bus_pattern};
  assign double_road = bus_road;

endmodule
