// One road of a bank: pattern flops, match bits and majority decision.
module am_bank_road (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pattern_load,
  input  logic [41:0] pattern_in,
  input  logic [5:0]  match_clk,      // one gated clock per layer
  input  logic [5:0]  hit_valid,
  input  logic [41:0] hit_superstrip,
  input  logic        hit_first,
  input  logic [2:0]  threshold,
  output logic [5:0]  match,
  output logic        fire
);

  // PATTERN
  logic        pattern_clk;
  logic [41:0] pattern;

  am_clock_gate u_pattern_gate (
    .clk         (clk),
    .enable      (pattern_load),
    .test_enable (scan_en),
    .gated_clk   (pattern_clk)
  );

  always_ff @(posedge pattern_clk) begin
    pattern <= pattern_in;
  end

  // MATCH BITS
  for (genvar l = 0; l < 6; l++) begin : g_layer
    logic hit;
    logic match_bit;

    assign hit = hit_valid[l] && (hit_superstrip[7*l +: 7] == pattern[7*l +: 7]);

    // A first cycle starts the crossing afresh, so the old bit is dropped.
    always_ff @(posedge match_clk[l]) begin
      if (!rst_n)
        match_bit <= 1'b0;
      else if (hit_first)
        match_bit <= hit;
      else
        match_bit <= match_bit | hit;
    end

    assign match[l] = match_bit;
  end

  // MAJORITY
  logic [2:0] count;

  always_comb begin
    count = 3'd0;
    for (int l = 0; l < 6; l++) begin
      count = count + {2'd0, match[l]};
    end
  end

  assign fire = (threshold != 3'd0) && (count >= threshold);

endmodule
