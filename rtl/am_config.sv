// Configuration controller for ring accesses to the memories and registers.
module am_config #(
  parameter int ROADS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic [7:0]  req_command,
  input  logic [15:0] req_address,
  input  logic [31:0] req_data,
  output logic        ack,
  output logic [31:0] ack_data,
  output logic [2:0]  ack_status,
  input  logic        ring_alive,
  output logic        core_alive,
  output logic        run,
  output logic [2:0]  threshold,
  output logic [5:0]  map_csb0,
  output logic [5:0]  map_web0,
  output logic [59:0] map_addr0,
  output logic [47:0] map_din0,
  input  logic [47:0] map_dout0,
  output logic        cand_csb0,
  output logic        cand_web0,
  output logic [7:0]  cand_addr0,
  output logic [31:0] cand_din0,
  input  logic [31:0] cand_dout0,
  output logic        gold_csb0,
  output logic        gold_web0,
  output logic [8:0]  gold_addr0,
  output logic [31:0] gold_din0,
  input  logic [31:0] gold_dout0,
  input  logic        phase_error,
  input  logic [2:0]  parity_errors,
  input  logic [8:0]  dropped_roads,
  input  logic        corrected,
  input  logic        double_error,
  input  logic [7:0]  double_road,
  input  logic        pass_end,
  input  logic        gate_open,
  input  logic        phase_aligned,
  output logic        config_clk      // also the map and candidate port 0 clock
);

  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;

  localparam logic [3:0] TARGET_GOLDEN = 4'd6;
  localparam logic [3:0] TARGET_CAND = 4'd7;
  localparam logic [3:0] TARGET_REGS = 4'd8;

  localparam logic [3:0] REG_CONTROL = 4'd0;
  localparam logic [3:0] REG_THRESHOLD = 4'd1;
  localparam logic [3:0] REG_STATUS = 4'd2;
  localparam logic [3:0] REG_PHASE_ERRORS = 4'd3;
  localparam logic [3:0] REG_PARITY_ERRORS = 4'd4;
  localparam logic [3:0] REG_DROPPED_ROADS = 4'd5;
  localparam logic [3:0] REG_REFUSED_WRITES = 4'd6;
  localparam logic [3:0] REG_CORRECTED = 4'd7;
  localparam logic [3:0] REG_DOUBLE_ERRORS = 4'd8;
  localparam logic [3:0] REG_DOUBLE_ROAD = 4'd9;
  localparam logic [3:0] REG_SCRUB_PASSES = 4'd10;
  localparam logic [3:0] REG_ID = 4'd15;

  localparam logic [2:0] STATUS_DONE = 3'd1;
  localparam logic [2:0] STATUS_REFUSED = 3'd2;
  localparam logic [2:0] STATUS_BAD = 3'd6;

  localparam logic [2:0] THRESHOLD_RESET = 3'd4;
  localparam logic [31:0] ID_VALUE = {16'h4B41, 8'h00, 8'(ROADS)};

  // SYNCHRONIZERS
  // Both reach the group gate's enable, so they take no reset at all.

  logic req_seen;
  logic ring_ready;

  am_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_seen)
  );

  am_sync u_ring_alive_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_alive),
    .q     (ring_ready)
  );

  // ARMING AFTER RESET
  // The core is armed from the third edge after reset, once the request
  // synchronizer shows no request. Reporting the core alive only once it is
  // armed keeps the node from raising a request that would never be served.

  logic [1:0] refill;
  logic       armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill <= 2'b00;
      armed <= 1'b0;
    end else begin
      refill <= {refill[0], 1'b1};
      if (refill[1] && !req_seen) begin
        armed <= 1'b1;
      end
    end
  end

  assign core_alive = armed;

  // GROUP CLOCK
  // Every register from here on runs on config_clk. The enable must cover each
  // cycle in which one of them can change, so a new register needs its term.
  // Registers that reach the enable reset synchronously, and the reset term
  // holds the gate open for them, so that no term changes between edges.

  logic [4:1] step;
  logic       take;
  logic       gold_pair;
  logic       events_in;
  logic       events_held;
  logic       select_low;
  logic       group_enable;

  // An acknowledge waits for the request to fall and changes only then, so it
  // opens the gate for that edge alone, not for the whole handshake.
  assign group_enable = !rst_n || take || step != 4'd0 || gold_pair || (ack && !req_seen)
                     || events_in || events_held || select_low;

  am_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // ACCESS STEPS
  // Steps sample the reset instead of clearing asynchronously. A reset then
  // reaches every station at the same edge and no station word is torn.

  assign take = armed && req_seen && ring_ready && !ack && step == 4'd0;

  always_ff @(posedge config_clk) begin
    step <= rst_n ? {step[3:1], take} : 4'd0;
  end

  logic [7:0]  command;
  logic [15:0] address;
  logic [31:0] data;

  always_ff @(posedge config_clk) begin
    if (take) begin
      command <= req_command;
      address <= req_address;
      data <= req_data;
    end
  end

  // DECODE

  logic [3:0] operation;
  logic [3:0] target;
  logic       is_read;
  logic       is_write;
  logic       in_range;
  logic       writable;
  logic       bad;
  logic       config_write;
  logic       refused;
  logic [2:0] status;

  assign operation = command[7:4];
  assign target = command[3:0];
  assign is_read = operation == OP_READ;
  assign is_write = operation == OP_WRITE;

  always_comb begin
    if (target < TARGET_GOLDEN) begin
      in_range = address < 16'd1024;
    end else if (target == TARGET_GOLDEN) begin
      in_range = address < 16'd512;
    end else if (target == TARGET_CAND) begin
      in_range = address < 16'd256;
    end else if (target == TARGET_REGS) begin
      in_range = address < 16'd16;
    end else begin
      in_range = 1'b0;
    end
  end

  always_comb begin
    case (address[3:0])
      REG_CONTROL, REG_THRESHOLD, REG_PHASE_ERRORS, REG_PARITY_ERRORS,
      REG_DROPPED_ROADS, REG_REFUSED_WRITES, REG_CORRECTED, REG_DOUBLE_ERRORS,
      REG_SCRUB_PASSES: writable = 1'b1;
      default: writable = 1'b0;
    endcase
  end

  assign bad = !(is_read || is_write) || !in_range || (is_write && target == TARGET_REGS && !writable);
  assign config_write = is_write && !(target == TARGET_REGS && address[3:0] == REG_CONTROL);
  assign refused = !bad && config_write && run;

  always_comb begin
    if (bad) begin
      status = STATUS_BAD;
    end else if (refused) begin
      status = STATUS_REFUSED;
    end else begin
      status = STATUS_DONE;
    end
  end

  // Address and data loads ignore run and the reset. A reset that clears run
  // therefore cannot tear a station word.

  logic valid_access;
  logic allowed;

  assign valid_access = step[1] && (is_read || is_write) && in_range;
  assign allowed = is_read || !run;

  // MAP STATIONS

  for (genvar layer = 0; layer < 6; layer++) begin : g_map
    logic access;

    assign access = valid_access && target == 4'(layer);

    am_config_station #(
      .ADDRESS_WIDTH (10),
      .DATA_WIDTH    (8)
    ) u_station (
      .clk          (config_clk),
      .rst_n        (rst_n),
      .access       (access),
      .issue        (access && allowed),
      .write        (is_write),
      .pair_second  (1'b0),
      .address_next (address[9:0]),
      .data_next    (data[7:0]),
      .csb          (map_csb0[layer]),
      .web          (map_web0[layer]),
      .address      (map_addr0[10*layer +: 10]),
      .data         (map_din0[8*layer +: 8])
    );
  end

  // CANDIDATE STATION

  logic cand_access;

  assign cand_access = valid_access && target == TARGET_CAND;

  am_config_station #(
    .ADDRESS_WIDTH (8),
    .DATA_WIDTH    (32)
  ) u_cand_station (
    .clk          (config_clk),
    .rst_n        (rst_n),
    .access       (cand_access),
    .issue        (cand_access && allowed),
    .write        (is_write),
    .pair_second  (1'b0),
    .address_next (address[7:0]),
    .data_next    (data),
    .csb          (cand_csb0),
    .web          (cand_web0),
    .address      (cand_addr0),
    .data         (cand_din0)
  );

  // GOLDEN COPY
  // An even word is held until the odd word of its road comes, and the pair
  // is then written in consecutive cycles, even word first.

  logic        held_valid;
  logic [7:0]  held_road;
  logic [31:0] held_data;
  logic        golden;
  logic        hold_even;
  logic        pair;
  logic        gold_access;
  logic        gold_issue;
  logic        gold_second;
  logic [8:0]  gold_address_next;
  logic [31:0] gold_data_next;

  assign golden = valid_access && target == TARGET_GOLDEN;
  assign hold_even = golden && is_write && !address[0] && !run;
  assign pair = is_write && address[0] && held_valid && held_road == address[8:1];
  assign gold_access = golden && (is_read || address[0]);
  assign gold_issue = gold_access && allowed;

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (hold_even) begin
      held_valid <= 1'b1;
    end else if (gold_issue && pair) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge config_clk) begin
    if (hold_even) begin
      held_road <= address[8:1];
      held_data <= data;
    end
  end

  // The pair flag ignores reset and run on purpose. The second word follows
  // exactly when the station really issued the first.
  always_ff @(posedge config_clk) begin
    gold_pair <= gold_access && pair;
  end

  assign gold_second = gold_pair && !gold_csb0;

  always_comb begin
    if (gold_second) begin
      gold_address_next = address[8:0];
      gold_data_next = data;
    end else if (pair) begin
      gold_address_next = {held_road, 1'b0};
      gold_data_next = held_data;
    end else begin
      gold_address_next = address[8:0];
      gold_data_next = data;
    end
  end

  am_config_station #(
    .ADDRESS_WIDTH (9),
    .DATA_WIDTH    (32)
  ) u_gold_station (
    .clk          (config_clk),
    .rst_n        (rst_n),
    .access       (gold_access),
    .issue        (gold_issue),
    .write        (is_write),
    .pair_second  (gold_second),
    .address_next (gold_address_next),
    .data_next    (gold_data_next),
    .csb          (gold_csb0),
    .web          (gold_web0),
    .address      (gold_addr0),
    .data         (gold_din0)
  );

  assign select_low = map_csb0 != 6'h3f || !cand_csb0 || !gold_csb0;

  // READ STATIONS

  logic [47:0] map_read;
  logic [31:0] cand_read;
  logic [31:0] gold_read;

  for (genvar layer = 0; layer < 6; layer++) begin : g_map_read
    always_ff @(posedge config_clk) begin
      if (step[3] && is_read && target == 4'(layer)) begin
        map_read[8*layer +: 8] <= map_dout0[8*layer +: 8];
      end
    end
  end

  always_ff @(posedge config_clk) begin
    if (step[3] && is_read && target == TARGET_CAND) begin
      cand_read <= cand_dout0;
    end
    if (step[3] && is_read && target == TARGET_GOLDEN) begin
      gold_read <= gold_dout0;
    end
  end

  // REGISTERS
  // Register writes and refusals take effect one step after decode, from
  // flops. This keeps the counter adders off the decode path.

  logic        register_write;
  logic [15:0] write_select;
  logic [15:0] register_strobe;
  logic        refused_strobe;
  logic        double_found;
  logic [7:0]  double_road_held;

  assign register_write = step[1] && target == TARGET_REGS && is_write && !bad && !refused;

  always_comb begin
    write_select = 16'd0;
    if (register_write) begin
      write_select[address[3:0]] = 1'b1;
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      register_strobe <= 16'd0;
      refused_strobe <= 1'b0;
    end else begin
      register_strobe <= write_select;
      refused_strobe <= step[1] && refused;
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      threshold <= THRESHOLD_RESET;
    end else begin
      if (register_strobe[REG_CONTROL]) begin
        run <= data[0];
      end
      if (register_strobe[REG_THRESHOLD]) begin
        threshold <= data[2:0];
      end
    end
  end

  // EVENT INPUTS
  // Events are registered at the boundary to keep the counter adders apart
  // from datapath logic. Counts lag their events by one cycle.

  logic       phase_error_q;
  logic [2:0] parity_errors_q;
  logic [8:0] dropped_roads_q;
  logic       corrected_q;
  logic       double_error_q;
  logic [7:0] double_road_q;
  logic       pass_end_q;

  assign events_in = phase_error || parity_errors != 3'd0 || dropped_roads != 9'd0
                  || corrected || double_error || pass_end;
  assign events_held = phase_error_q || parity_errors_q != 3'd0 || dropped_roads_q != 9'd0
                    || corrected_q || double_error_q || pass_end_q;

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      phase_error_q <= 1'b0;
      parity_errors_q <= 3'd0;
      dropped_roads_q <= 9'd0;
      corrected_q <= 1'b0;
      double_error_q <= 1'b0;
      pass_end_q <= 1'b0;
    end else begin
      phase_error_q <= phase_error;
      parity_errors_q <= parity_errors;
      dropped_roads_q <= dropped_roads;
      corrected_q <= corrected;
      double_error_q <= double_error;
      pass_end_q <= pass_end;
    end
  end

  // The road follows its input only while the group clock runs. It is read
  // only with double_error_q, and the double error that sets that flag opens
  // the gate in the cycle in which the road is taken.
  always_ff @(posedge config_clk) begin
    double_road_q <= double_road;
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      double_found <= 1'b0;
      double_road_held <= 8'd0;
    end else if (double_error_q) begin
      double_found <= 1'b1;
      double_road_held <= double_road_q;
    end
  end

  // COUNTERS

  logic [15:0] phase_errors_count;
  logic [15:0] parity_errors_count;
  logic [15:0] dropped_roads_count;
  logic [15:0] refused_writes_count;
  logic [15:0] corrected_count;
  logic [15:0] double_errors_count;
  logic [15:0] scrub_passes_count;

  am_config_counter #(.STEP_WIDTH(1)) u_phase_errors (
    .clk   (config_clk),
    .rst_n (rst_n),
    .clear (register_strobe[REG_PHASE_ERRORS]),
    .step  (phase_error_q),
    .count (phase_errors_count)
  );

  am_config_counter #(.STEP_WIDTH(3)) u_parity_errors (
    .clk   (config_clk),
    .rst_n (rst_n),
    .clear (register_strobe[REG_PARITY_ERRORS]),
    .step  (parity_errors_q),
    .count (parity_errors_count)
  );

  am_config_counter #(.STEP_WIDTH(9)) u_dropped_roads (
    .clk   (config_clk),
    .rst_n (rst_n),
    .clear (register_strobe[REG_DROPPED_ROADS]),
    .step  (dropped_roads_q),
    .count (dropped_roads_count)
  );

  am_config_counter #(.STEP_WIDTH(1)) u_refused_writes (
    .clk   (config_clk),
    .rst_n (rst_n),
    .clear (register_strobe[REG_REFUSED_WRITES]),
    .step  (refused_strobe),
    .count (refused_writes_count)
  );

  am_config_counter #(.STEP_WIDTH(1)) u_corrected (
    .clk   (config_clk),
    .rst_n (rst_n),
    .clear (register_strobe[REG_CORRECTED]),
    .step  (corrected_q),
    .count (corrected_count)
  );

  am_config_counter #(.STEP_WIDTH(1)) u_double_errors (
    .clk   (config_clk),
    .rst_n (rst_n),
    .clear (register_strobe[REG_DOUBLE_ERRORS]),
    .step  (double_error_q),
    .count (double_errors_count)
  );

  am_config_counter #(.STEP_WIDTH(1)) u_scrub_passes (
    .clk   (config_clk),
    .rst_n (rst_n),
    .clear (register_strobe[REG_SCRUB_PASSES]),
    .step  (pass_end_q),
    .count (scrub_passes_count)
  );

  // READ DATA

  logic [31:0] register_value;
  logic [31:0] read_value;

  always_comb begin
    case (address[3:0])
      REG_CONTROL:        register_value = {31'd0, run};
      REG_THRESHOLD:      register_value = {29'd0, threshold};
      REG_STATUS:         register_value = {28'd0, held_valid, phase_aligned, gate_open, run};
      REG_PHASE_ERRORS:   register_value = {16'd0, phase_errors_count};
      REG_PARITY_ERRORS:  register_value = {16'd0, parity_errors_count};
      REG_DROPPED_ROADS:  register_value = {16'd0, dropped_roads_count};
      REG_REFUSED_WRITES: register_value = {16'd0, refused_writes_count};
      REG_CORRECTED:      register_value = {16'd0, corrected_count};
      REG_DOUBLE_ERRORS:  register_value = {16'd0, double_errors_count};
      REG_DOUBLE_ROAD:    register_value = {23'd0, double_found, double_road_held};
      REG_SCRUB_PASSES:   register_value = {16'd0, scrub_passes_count};
      REG_ID:             register_value = ID_VALUE;
      default:            register_value = 32'd0;
    endcase
  end

  always_comb begin
    if (bad || !is_read) begin
      read_value = 32'd0;
    end else if (target == TARGET_REGS) begin
      read_value = register_value;
    end else if (target == TARGET_CAND) begin
      read_value = cand_read;
    end else if (target == TARGET_GOLDEN) begin
      read_value = gold_read;
    end else begin
      read_value = 32'd0;
      for (int layer = 0; layer < 6; layer++) begin
        if (target == 4'(layer)) begin
          read_value[7:0] = map_read[8*layer +: 8];
        end
      end
    end
  end

  // ACKNOWLEDGE

  logic [2:0] status_held;

  always_ff @(posedge config_clk) begin
    if (step[1]) begin
      status_held <= status;
    end
  end

  always_ff @(posedge config_clk) begin
    if (step[4]) begin
      ack_data <= read_value;
      ack_status <= status_held;
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_seen && (ack || step[4]);
    end
  end

endmodule
