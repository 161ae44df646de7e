// Return capture, two-road encoder, candidate lookup and output register.
module am_candidate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [263:0] returns,       // bank b in [66b+65:66b]
  input  logic         hit_bus_first,
  output logic         cand_clk1,
  output logic         cand_csb1,
  output logic [7:0]   cand_addr1,
  input  logic [31:0]  cand_dout1,
  output logic         cand_valid,
  output logic [47:0]  cand_data,
  output logic [2:0]   parity_errors,
  output logic [8:0]   dropped_roads
);

  // CROSSING NUMBER
  // The first marks of the hit bus are delayed to the return register, where
  // the count restarts at 255 so that the aligning crossing is number 0.
  logic [3:0] first_delay;
  logic [7:0] crossing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_delay <= 4'd0;
      crossing <= 8'd255;
    end else begin
      first_delay <= {first_delay[2:0], hit_bus_first};
      crossing <= crossing + {7'd0, first_delay[3]};
    end
  end

  // PARITY CHECK
  logic [3:0]   return_bad;
  logic [3:0]   return_valid;
  logic [3:0]   return_good;
  logic [255:0] bitmap_in;

  for (genvar b = 0; b < 4; b++) begin : g_return
    assign return_bad[b] = ^returns[66*b +: 66];
    assign return_valid[b] = returns[66*b+64];
    assign return_good[b] = !return_bad[b] && return_valid[b];
    assign bitmap_in[64*b +: 64] = return_good[b] ? returns[66*b +: 64] : 64'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      parity_errors <= 3'd0;
    else
      parity_errors <= 3'(return_bad[0]) + 3'(return_bad[1]) + 3'(return_bad[2]) + 3'(return_bad[3]);
  end

  // RETURN REGISTER
  // The bitmap registers feed the candidate port's address and select, so
  // they take a synchronous reset and load only when the new or old value is
  // nonzero. The gate opens on the returns' valid bits, not on the parity
  // check, whose tree from the bank pins is too slow for a gate at the root.
  // A return with bad parity then loads zeros into a bitmap that is already zero.
  logic         bitmap_clk;
  logic [255:0] bitmap;
  logic         found_a;
  logic [7:0]   index_a;
  logic [255:0] rest_a;

  am_clock_gate u_bitmap_gate (
    .clk         (clk),
    .enable      (!rst_n || (|return_valid) || found_a),
    .test_enable (scan_en),
    .gated_clk   (bitmap_clk)
  );

  always_ff @(posedge bitmap_clk) begin
    if (!rst_n)
      bitmap <= '0;
    else
      bitmap <= bitmap_in;
  end

  // ROAD A
  logic         rest_clk;
  logic [255:0] bitmap_rest;
  logic         found_b;
  logic [7:0]   index_b;
  logic         road_a_clk;
  logic         road_a_valid;
  logic [7:0]   road_a;
  logic [7:0]   crossing_hold;

  am_first_set u_find_a (
    .bits  (bitmap),
    .found (found_a),
    .index (index_a),
    .rest  (rest_a)
  );

  am_clock_gate u_rest_gate (
    .clk         (clk),
    .enable      (!rst_n || found_a || found_b),
    .test_enable (scan_en),
    .gated_clk   (rest_clk)
  );

  always_ff @(posedge rest_clk) begin
    if (!rst_n)
      bitmap_rest <= '0;
    else
      bitmap_rest <= rest_a;
  end

  am_clock_gate u_road_a_gate (
    .clk         (clk),
    .enable      (found_a),
    .test_enable (scan_en),
    .gated_clk   (road_a_clk)
  );

  always_ff @(posedge road_a_clk) begin
    road_a <= index_a;
    crossing_hold <= crossing;
  end

  // ROAD B
  logic       road_b_clk;
  logic       road_b_valid;
  logic [7:0] road_b;

  am_first_set u_find_b (
    .bits  (bitmap_rest),
    .found (found_b),
    .index (index_b),
    .rest  ()
  );

  am_clock_gate u_road_b_gate (
    .clk         (clk),
    .enable      (found_b),
    .test_enable (scan_en),
    .gated_clk   (road_b_clk)
  );

  always_ff @(posedge road_b_clk) begin
    road_b <= index_b;
  end

  // GROUP CLOCK
  // cand_clk1 also clocks port 1 of the candidate table, so the enable must
  // hold in every cycle in which cand_csb1 is low, not only when a flag moves.
  // The flags reach gate enables and reset synchronously. Each holds the gate
  // open while it is set, so it needs no reset term of its own.
  logic        count_valid;
  logic        sum_valid;
  logic        group_enable;

  assign group_enable = found_a || found_b || road_a_valid || road_b_valid || cand_valid
                     || count_valid || sum_valid || dropped_roads != 9'd0;

  am_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_enable),
    .test_enable (scan_en),
    .gated_clk   (cand_clk1)
  );

  always_ff @(posedge cand_clk1) begin
    if (!rst_n) begin
      road_a_valid <= 1'b0;
      road_b_valid <= 1'b0;
    end else begin
      road_a_valid <= found_a;
      road_b_valid <= found_b;
    end
  end

  // CANDIDATE LOOKUP
  // Returns come at least two cycles apart, so the two bitmaps are never
  // nonzero together and their indices can be merged by OR.
  assign cand_csb1 = !(found_a || found_b);
  assign cand_addr1 = index_a | index_b;

  // OUTPUT REGISTER
  logic        out_valid;
  logic [47:0] out_data;
  logic        out_clk;

  assign out_valid = road_a_valid || road_b_valid;
  assign out_data = out_valid ? {crossing_hold, road_a_valid ? road_a : road_b, cand_dout1} : 48'd0;

  // The gate opens in reset, so that cand_data takes its synchronous reset
  // whatever state it started in; without the term a start with cand_data set
  // and both valid flags clear kept the data on the pins.
  am_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (!rst_n || out_valid || cand_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge cand_clk1) begin
    if (!rst_n)
      cand_valid <= 1'b0;
    else
      cand_valid <= out_valid;
  end

  // The data resets at the same edge as cand_valid, so that a candidate on the
  // pins in the cycle in which the reset falls leaves whole.
  always_ff @(posedge out_clk) begin
    if (!rst_n)
      cand_data <= 48'd0;
    else
      cand_data <= out_data;
  end

  // DROPPED ROADS
  function automatic logic [4:0] count16(input logic [15:0] group);
    logic [1:0] pair [8];
    logic [2:0] quad [4];
    logic [3:0] octet [2];
    for (int i = 0; i < 8; i++)
      pair[i] = {1'b0, group[2*i]} + {1'b0, group[2*i+1]};
    for (int i = 0; i < 4; i++)
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    for (int i = 0; i < 2; i++)
      octet[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
    count16 = {1'b0, octet[0]} + {1'b0, octet[1]};
  endfunction

  logic        count_clk;
  logic [4:0]  count_group [16];
  logic        sum_clk;
  logic [6:0]  sum_bank [4];
  logic [8:0]  total;

  am_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (found_a),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  for (genvar g = 0; g < 16; g++) begin : g_count
    always_ff @(posedge count_clk) begin
      count_group[g] <= count16(bitmap[16*g +: 16]);
    end
  end

  am_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (count_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  for (genvar b = 0; b < 4; b++) begin : g_sum
    always_ff @(posedge sum_clk) begin
      sum_bank[b] <= 7'(count_group[4*b]) + 7'(count_group[4*b+1]) + 7'(count_group[4*b+2]) + 7'(count_group[4*b+3]);
    end
  end

  assign total = 9'(sum_bank[0]) + 9'(sum_bank[1]) + 9'(sum_bank[2]) + 9'(sum_bank[3]);

  always_ff @(posedge cand_clk1) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      sum_valid <= 1'b0;
      dropped_roads <= 9'd0;
    end else begin
      count_valid <= found_a;
      sum_valid <= count_valid;
      dropped_roads <= (sum_valid && total > 9'd2) ? total - 9'd2 : 9'd0;
    end
  end

endmodule
