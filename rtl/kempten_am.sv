// Associative-memory road finder of one trigger sector.
module kempten_am #(
  parameter int ROADS = 64            // roads per bank, as built into am_bank
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  hit_valid,
  input  logic [59:0] hit_strip,
  input  logic        hit_first,
  output logic        cand_valid,
  output logic [47:0] cand_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_din,
  output logic [7:0]  ring_dout,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic ring_rst_sync_n;
  logic bank_rst_n;
  logic ring_alive;

  // The core domain has clock gates whose enables take its reset (design
  // review, G10); the ring domain has none.
  am_reset_sync #(.EDGE_ASSERT(1'b1)) u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .scan_en   (scan_en),
    .rst_n     (core_rst_n)
  );

  am_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .scan_en   (scan_en),
    .rst_n     (ring_rst_sync_n)
  );

  // The banks reset synchronously, one edge after the core. The flop has no
  // clear, so that the banks' gate enables change only just after an edge.
  always_ff @(posedge clk) begin
    bank_rst_n <= core_rst_n;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n)
      ring_alive <= 1'b0;
    else
      ring_alive <= 1'b1;
  end

  // RING NODE AND CONFIGURATION
  logic        req;
  logic [7:0]  req_command;
  logic [15:0] req_address;
  logic [31:0] req_data;
  logic        ack;
  logic [31:0] ack_data;
  logic [2:0]  ack_status;
  logic        core_alive;
  logic        run;
  logic [2:0]  threshold;
  logic [5:0]  map_csb0;
  logic [5:0]  map_web0;
  logic [59:0] map_addr0;
  logic [47:0] map_din0;
  logic [47:0] map_dout0;
  logic        cand_csb0;
  logic        cand_web0;
  logic [7:0]  cand_addr0;
  logic [31:0] cand_din0;
  logic [31:0] cand_dout0;
  logic        cfg_gold_csb0;
  logic        cfg_gold_web0;
  logic [8:0]  cfg_gold_addr0;
  logic [31:0] cfg_gold_din0;
  logic [31:0] gold_dout0;
  logic        phase_error;
  logic [2:0]  parity_errors;
  logic [8:0]  dropped_roads;
  logic        corrected;
  logic        double_error;
  logic [7:0]  double_road;
  logic        pass_end;
  logic        gate_open;
  logic        phase_aligned;
  logic        config_clk;

  am_ring_node u_ring (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_sync_n),
    .ring_din    (ring_din),
    .ring_dout   (ring_dout),
    .req         (req),
    .req_command (req_command),
    .req_address (req_address),
    .req_data    (req_data),
    .ack         (ack),
    .ack_data    (ack_data),
    .ack_status  (ack_status),
    .core_alive  (core_alive)
  );

  am_config #(
    .ROADS (ROADS)
  ) u_config (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .req           (req),
    .req_command   (req_command),
    .req_address   (req_address),
    .req_data      (req_data),
    .ack           (ack),
    .ack_data      (ack_data),
    .ack_status    (ack_status),
    .ring_alive    (ring_alive),
    .core_alive    (core_alive),
    .run           (run),
    .threshold     (threshold),
    .map_csb0      (map_csb0),
    .map_web0      (map_web0),
    .map_addr0     (map_addr0),
    .map_din0      (map_din0),
    .map_dout0     (map_dout0),
    .cand_csb0     (cand_csb0),
    .cand_web0     (cand_web0),
    .cand_addr0    (cand_addr0),
    .cand_din0     (cand_din0),
    .cand_dout0    (cand_dout0),
    .gold_csb0     (cfg_gold_csb0),
    .gold_web0     (cfg_gold_web0),
    .gold_addr0    (cfg_gold_addr0),
    .gold_din0     (cfg_gold_din0),
    .gold_dout0    (gold_dout0),
    .phase_error   (phase_error),
    .parity_errors (parity_errors),
    .dropped_roads (dropped_roads),
    .corrected     (corrected),
    .double_error  (double_error),
    .double_road   (double_road),
    .pass_end      (pass_end),
    .gate_open     (gate_open),
    .phase_aligned (phase_aligned),
    .config_clk    (config_clk)
  );

  // HIT INPUT AND STRIP MAPS
  logic        map_clk1;
  logic [5:0]  map_csb1;
  logic [59:0] map_addr1;
  logic [47:0] map_dout1;
  logic [47:0] hit_bus;
  logic        hit_bus_first;
  logic        bank_first;
  logic        boundary;

  am_hit_input u_hit (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hit_valid     (hit_valid),
    .hit_strip     (hit_strip),
    .hit_first     (hit_first),
    .run           (run),
    .gate_open     (gate_open),
    .map_clk1      (map_clk1),
    .map_csb1      (map_csb1),
    .map_addr1     (map_addr1),
    .map_dout1     (map_dout1),
    .hit_bus       (hit_bus),
    .hit_bus_first (hit_bus_first),
    .bank_first    (bank_first),
    .phase_error   (phase_error),
    .phase_aligned (phase_aligned),
    .boundary      (boundary)
  );

  for (genvar l = 0; l < 6; l++) begin : g_map
    am_sram_map u_map (
      .clk0  (config_clk),
      .csb0  (map_csb0[l]),
      .web0  (map_web0[l]),
      .addr0 (map_addr0[10*l +: 10]),
      .din0  (map_din0[8*l +: 8]),
      .dout0 (map_dout0[8*l +: 8]),
      .clk1  (map_clk1),
      .csb1  (map_csb1[l]),
      .addr1 (map_addr1[10*l +: 10]),
      .dout1 (map_dout1[8*l +: 8])
    );
  end

  // SCRUBBER AND GOLDEN COPY
  logic        gold_csb0;
  logic        gold_web0;
  logic [8:0]  gold_addr0;
  logic [31:0] gold_din0;
  logic        gold_csb1;
  logic [8:0]  gold_addr1;
  logic [31:0] gold_dout1;
  logic [50:0] write_bus;
  logic        slot_end;
  logic        golden_clk;

  am_scrubber u_scrub (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .gold_csb1    (gold_csb1),
    .gold_addr1   (gold_addr1),
    .gold_dout1   (gold_dout1),
    .cfg_csb0     (cfg_gold_csb0),
    .cfg_web0     (cfg_gold_web0),
    .cfg_addr0    (cfg_gold_addr0),
    .cfg_din0     (cfg_gold_din0),
    .gold_csb0    (gold_csb0),
    .gold_web0    (gold_web0),
    .gold_addr0   (gold_addr0),
    .gold_din0    (gold_din0),
    .write_bus    (write_bus),
    .corrected    (corrected),
    .double_error (double_error),
    .double_road  (double_road),
    .pass_end     (pass_end),
    .slot_end     (slot_end)
  );

  am_clock_gate u_golden_gate (
    .clk         (clk),
    .enable      (!gold_csb0 || !gold_csb1),
    .test_enable (scan_en),
    .gated_clk   (golden_clk)
  );

  am_sram_golden u_golden (
    .clk0  (golden_clk),
    .csb0  (gold_csb0),
    .web0  (gold_web0),
    .addr0 (gold_addr0),
    .din0  (gold_din0),
    .dout0 (gold_dout0),
    .clk1  (golden_clk),
    .csb1  (gold_csb1),
    .addr1 (gold_addr1),
    .dout1 (gold_dout1)
  );

  am_hit_gate u_gate (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .run       (run),
    .slot_end  (slot_end),
    .boundary  (boundary),
    .gate_open (gate_open)
  );

  // BANKS
  // The west banks (0, 2) take the hit bus first and pass it east. The east
  // banks (1, 3) take the write bus first, pass it west and carry the west
  // banks' returns in their through registers.
  logic [47:0] hit_west0;
  logic        first_west0;
  logic [47:0] hit_west2;
  logic        first_west2;
  logic [50:0] write_east1;
  logic [50:0] write_east3;
  logic [65:0] road_out0;
  logic [65:0] road_out1;
  logic [65:0] road_out2;
  logic [65:0] road_out3;
  logic [65:0] thru_out1;
  logic [65:0] thru_out3;

  am_bank u_bank0 (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .bank_id       (2'd0),
    .threshold     (threshold),
    .hit_in        (hit_bus),
    .hit_first_in  (bank_first),
    .hit_out       (hit_west0),
    .hit_first_out (first_west0),
    .wr_in         (write_east1),
    .wr_out        (),
    .road_out      (road_out0),
    .thru_in       (66'd0),
    .thru_out      (),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  am_bank u_bank1 (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .bank_id       (2'd1),
    .threshold     (threshold),
    .hit_in        (hit_west0),
    .hit_first_in  (first_west0),
    .hit_out       (),
    .hit_first_out (),
    .wr_in         (write_bus),
    .wr_out        (write_east1),
    .road_out      (road_out1),
    .thru_in       (road_out0),
    .thru_out      (thru_out1),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  am_bank u_bank2 (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .bank_id       (2'd2),
    .threshold     (threshold),
    .hit_in        (hit_bus),
    .hit_first_in  (bank_first),
    .hit_out       (hit_west2),
    .hit_first_out (first_west2),
    .wr_in         (write_east3),
    .wr_out        (),
    .road_out      (road_out2),
    .thru_in       (66'd0),
    .thru_out      (),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  am_bank u_bank3 (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .bank_id       (2'd3),
    .threshold     (threshold),
    .hit_in        (hit_west2),
    .hit_first_in  (first_west2),
    .hit_out       (),
    .hit_first_out (),
    .wr_in         (write_bus),
    .wr_out        (write_east3),
    .road_out      (road_out3),
    .thru_in       (road_out2),
    .thru_out      (thru_out3),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[19:16] = 4'd0;

  // CANDIDATES
  logic        cand_clk1;
  logic        cand_csb1;
  logic [7:0]  cand_addr1;
  logic [31:0] cand_dout1;

  am_candidate u_cand (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .returns       ({road_out3, thru_out3, road_out1, thru_out1}),
    .hit_bus_first (hit_bus_first),
    .cand_clk1     (cand_clk1),
    .cand_csb1     (cand_csb1),
    .cand_addr1    (cand_addr1),
    .cand_dout1    (cand_dout1),
    .cand_valid    (cand_valid),
    .cand_data     (cand_data),
    .parity_errors (parity_errors),
    .dropped_roads (dropped_roads)
  );

  am_sram_cand u_cand_table (
    .clk0  (config_clk),
    .csb0  (cand_csb0),
    .web0  (cand_web0),
    .addr0 (cand_addr0),
    .din0  (cand_din0),
    .dout0 (cand_dout0),
    .clk1  (cand_clk1),
    .csb1  (cand_csb1),
    .addr1 (cand_addr1),
    .dout1 (cand_dout1)
  );

endmodule
