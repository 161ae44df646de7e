// Hit input against a copy whose phase_error is never reset.
module phase_error_reset (
  input logic        clk,
  input logic        rst_n,
  input logic [5:0]  hit_valid,
  input logic [59:0] hit_strip,
  input logic        hit_first,
  input logic        run,
  input logic        gate_open,
  input logic [47:0] map_dout1
);

  // Every proof step is one clk cycle.
  always @(*) assume (clk);

  // CORE RESET
  logic core_rst_n;

  am_reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .scan_en   (1'b0),
    .rst_n     (core_rst_n)
  );

  // BOTH HIT INPUTS
  // Index 0 is the original, index 1 the copy without the reset.
  logic        map_clk1 [2];
  logic [5:0]  map_csb1 [2];
  logic [59:0] map_addr1 [2];
  logic [47:0] hit_bus [2];
  logic        hit_bus_first [2];
  logic        bank_first [2];
  logic        phase_error [2];
  logic        phase_aligned [2];
  logic        boundary [2];

  am_hit_input u_original (
    .clk, .rst_n (core_rst_n), .scan_en (1'b0), .hit_valid, .hit_strip, .hit_first, .run,
    .gate_open, .map_clk1 (map_clk1[0]), .map_csb1 (map_csb1[0]), .map_addr1 (map_addr1[0]),
    .map_dout1, .hit_bus (hit_bus[0]), .hit_bus_first (hit_bus_first[0]),
    .bank_first (bank_first[0]), .phase_error (phase_error[0]), .phase_aligned (phase_aligned[0]),
    .boundary (boundary[0])
  );

  am_hit_input_mutant u_mutant (
    .clk, .rst_n (core_rst_n), .scan_en (1'b0), .hit_valid, .hit_strip, .hit_first, .run,
    .gate_open, .map_clk1 (map_clk1[1]), .map_csb1 (map_csb1[1]), .map_addr1 (map_addr1[1]),
    .map_dout1, .hit_bus (hit_bus[1]), .hit_bus_first (hit_bus_first[1]),
    .bank_first (bank_first[1]), .phase_error (phase_error[1]), .phase_aligned (phase_aligned[1]),
    .boundary (boundary[1])
  );

  // EQUAL OUTPUTS
  // phase_error takes mismatch, which the asynchronous reset of aligned holds
  // low through the whole core reset, so the copy never differs.
  always @(*) begin
    assert (map_clk1[0] == map_clk1[1]);
    assert (map_csb1[0] == map_csb1[1]);
    assert (map_addr1[0] == map_addr1[1]);
    assert (hit_bus[0] == hit_bus[1]);
    assert (hit_bus_first[0] == hit_bus_first[1]);
    assert (bank_first[0] == bank_first[1]);
    assert (phase_aligned[0] == phase_aligned[1]);
    assert (boundary[0] == boundary[1]);
    assert (phase_error[0] == phase_error[1]);
  end

endmodule
