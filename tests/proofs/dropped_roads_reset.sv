// Configuration controller against a copy whose dropped_roads_q is never reset.
module dropped_roads_reset (
  input logic         clk,
  input logic         rst_n,
  input logic         req,
  input logic [7:0]   req_command,
  input logic [15:0]  req_address,
  input logic [31:0]  req_data,
  input logic         ring_alive,
  input logic [47:0]  map_dout0,
  input logic [31:0]  cand_dout0,
  input logic [31:0]  gold_dout0,
  input logic         phase_error,
  input logic [2:0]   parity_errors,
  input logic         corrected,
  input logic         double_error,
  input logic [7:0]   double_road,
  input logic         pass_end,
  input logic         gate_open,
  input logic         phase_aligned,
  input logic [263:0] returns,
  input logic         hit_bus_first,
  input logic [31:0]  cand_dout1
);

  // Every proof step is one clk cycle.
  always @(*) assume (clk);

  // CORE RESET AND CANDIDATE STAGE
  logic       core_rst_n;
  logic [8:0] dropped_roads;

  am_reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .scan_en   (1'b0),
    .rst_n     (core_rst_n)
  );

  am_candidate u_cand (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .returns       (returns),
    .hit_bus_first (hit_bus_first),
    .cand_clk1     (),
    .cand_csb1     (),
    .cand_addr1    (),
    .cand_dout1    (cand_dout1),
    .cand_valid    (),
    .cand_data     (),
    .parity_errors (),
    .dropped_roads (dropped_roads)
  );

  // BOTH CONTROLLERS
  // Index 0 is the original, index 1 the copy without the reset. Scan is off
  // in functional mode.
  logic        ack [2];
  logic [31:0] ack_data [2];
  logic [2:0]  ack_status [2];
  logic        core_alive [2];
  logic        run [2];
  logic [2:0]  threshold [2];
  logic [5:0]  map_csb0 [2];
  logic [5:0]  map_web0 [2];
  logic [59:0] map_addr0 [2];
  logic [47:0] map_din0 [2];
  logic        cand_csb0 [2];
  logic        cand_web0 [2];
  logic [7:0]  cand_addr0 [2];
  logic [31:0] cand_din0 [2];
  logic        gold_csb0 [2];
  logic        gold_web0 [2];
  logic [8:0]  gold_addr0 [2];
  logic [31:0] gold_din0 [2];
  logic        config_clk [2];

  am_config u_original (
    .clk, .rst_n (core_rst_n), .scan_en (1'b0), .req, .req_command, .req_address, .req_data,
    .ring_alive, .map_dout0, .cand_dout0, .gold_dout0, .phase_error, .parity_errors,
    .dropped_roads, .corrected, .double_error, .double_road, .pass_end, .gate_open,
    .phase_aligned,
    .ack (ack[0]), .ack_data (ack_data[0]), .ack_status (ack_status[0]),
    .core_alive (core_alive[0]), .run (run[0]), .threshold (threshold[0]),
    .map_csb0 (map_csb0[0]), .map_web0 (map_web0[0]), .map_addr0 (map_addr0[0]),
    .map_din0 (map_din0[0]), .cand_csb0 (cand_csb0[0]), .cand_web0 (cand_web0[0]),
    .cand_addr0 (cand_addr0[0]), .cand_din0 (cand_din0[0]), .gold_csb0 (gold_csb0[0]),
    .gold_web0 (gold_web0[0]), .gold_addr0 (gold_addr0[0]), .gold_din0 (gold_din0[0]),
    .config_clk (config_clk[0])
  );

  am_config_mutant u_mutant (
    .clk, .rst_n (core_rst_n), .scan_en (1'b0), .req, .req_command, .req_address, .req_data,
    .ring_alive, .map_dout0, .cand_dout0, .gold_dout0, .phase_error, .parity_errors,
    .dropped_roads, .corrected, .double_error, .double_road, .pass_end, .gate_open,
    .phase_aligned,
    .ack (ack[1]), .ack_data (ack_data[1]), .ack_status (ack_status[1]),
    .core_alive (core_alive[1]), .run (run[1]), .threshold (threshold[1]),
    .map_csb0 (map_csb0[1]), .map_web0 (map_web0[1]), .map_addr0 (map_addr0[1]),
    .map_din0 (map_din0[1]), .cand_csb0 (cand_csb0[1]), .cand_web0 (cand_web0[1]),
    .cand_addr0 (cand_addr0[1]), .cand_din0 (cand_din0[1]), .gold_csb0 (gold_csb0[1]),
    .gold_web0 (gold_web0[1]), .gold_addr0 (gold_addr0[1]), .gold_din0 (gold_din0[1]),
    .config_clk (config_clk[1])
  );

  // EQUAL OUTPUTS
  always @(*) begin
    assert (ack[0] == ack[1]);
    assert (ack_data[0] == ack_data[1]);
    assert (ack_status[0] == ack_status[1]);
    assert (core_alive[0] == core_alive[1]);
    assert (run[0] == run[1]);
    assert (threshold[0] == threshold[1]);
    assert (map_csb0[0] == map_csb0[1]);
    assert (map_web0[0] == map_web0[1]);
    assert (map_addr0[0] == map_addr0[1]);
    assert (map_din0[0] == map_din0[1]);
    assert (cand_csb0[0] == cand_csb0[1]);
    assert (cand_web0[0] == cand_web0[1]);
    assert (cand_addr0[0] == cand_addr0[1]);
    assert (cand_din0[0] == cand_din0[1]);
    assert (gold_csb0[0] == gold_csb0[1]);
    assert (gold_web0[0] == gold_web0[1]);
    assert (gold_addr0[0] == gold_addr0[1]);
    assert (gold_din0[0] == gold_din0[1]);
    assert (config_clk[0] == config_clk[1]);
  end

endmodule
