// Hit input: pin registers, crossing phase, map lookups and the hit bus.
module am_hit_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  hit_valid,
  input  logic [59:0] hit_strip,
  input  logic        hit_first,
  input  logic        run,
  input  logic        gate_open,
  output logic        map_clk1,
  output logic [5:0]  map_csb1,
  output logic [59:0] map_addr1,
  input  logic [47:0] map_dout1,
  output logic [47:0] hit_bus,
  output logic        hit_bus_first,
  output logic        bank_first,     // hit_bus_first for the banks, only after a crossing with hits
  output logic        phase_error,
  output logic        phase_aligned,
  output logic        boundary        // the cycle at the pins is due to end a crossing
);

  // PIN REGISTERS
  logic [5:0]  pin_valid;
  logic        pin_first;
  logic [59:0] pin_strip;
  logic        strip_clk;

  am_clock_gate u_strip_gate (
    .clk         (clk),
    .enable      (|hit_valid),
    .test_enable (scan_en),
    .gated_clk   (strip_clk)
  );

  // The valid bits reach the map selects, so they take no asynchronous reset.
  always_ff @(posedge clk) begin
    pin_valid <= hit_valid;
    pin_first <= hit_first;
  end

  always_ff @(posedge strip_clk) begin
    pin_strip <= hit_strip;
  end

  // CROSSING PHASE
  logic aligned;
  logic phase_second;                 // the pin register holds a second cycle
  logic accept_last;                  // outcome so far of the previous pin cycle's crossing
  logic lookup_enable;
  logic starts_crossing;
  logic mismatch;
  logic accept_now;
  logic keep;
  logic aligned_next;
  logic second_next;
  logic lookup_next;

  assign starts_crossing = aligned ? !phase_second : pin_first;
  assign mismatch = aligned && (pin_first == phase_second);
  assign aligned_next = aligned || pin_first;
  assign second_next = starts_crossing || (phase_second && pin_first);

  // A crossing is judged from run and the gate while its first cycle is at
  // the pins, then dropped by any mismatch of its own cycles.
  assign accept_now = lookup_enable && !mismatch;
  assign lookup_next = second_next ? accept_now : (aligned_next && run && gate_open);

  // A mismatch in a second cycle must also drop the first cycle, which is
  // one stage ahead and reaches the superstrip register at this edge.
  assign keep = starts_crossing ? accept_last : accept_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      phase_second <= 1'b0;
      accept_last <= 1'b0;
    end else begin
      aligned <= aligned_next;
      phase_second <= second_next;
      accept_last <= accept_now;
    end
  end

  // Reaches the configuration's group gate, so the reset is synchronous.
  always_ff @(posedge clk) begin
    if (!rst_n)
      phase_error <= 1'b0;
    else
      phase_error <= mismatch;
  end

  // Drives the map selects, so the reset is synchronous.
  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_enable <= 1'b0;
    else
      lookup_enable <= lookup_next;
  end

  assign phase_aligned = aligned;
  assign boundary = second_next || !aligned_next;

  // MAP LOOKUPS
  logic [5:0] lookup_valid;
  logic       lookup_first;
  logic [5:0] superstrip_valid;

  assign map_csb1 = ~(pin_valid & {6{lookup_enable}});
  assign map_addr1 = pin_strip;

  // The enable is taken from registers alone. The gate stands at the clock
  // root, about 3 ns ahead of the registers, too early for a path from the pins.
  am_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (pin_valid != 6'd0 || lookup_valid != 6'd0 || superstrip_valid != 6'd0),
    .test_enable (scan_en),
    .gated_clk   (map_clk1)
  );

  // The valid registers reach gate enables, so their reset is synchronous. Each
  // holds the lookup gate open while it is set, so the gate needs no reset term.
  always_ff @(posedge map_clk1) begin
    if (!rst_n)
      lookup_valid <= 6'd0;
    else
      lookup_valid <= ~map_csb1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lookup_first <= 1'b0;
    else
      lookup_first <= starts_crossing;
  end

  // SUPERSTRIP REGISTER
  logic [5:0]  superstrip_valid_in;
  logic [41:0] superstrip_in;
  logic        superstrip_clk;
  logic [41:0] superstrip;
  logic        superstrip_first;

  for (genvar l = 0; l < 6; l++) begin : g_layer
    assign superstrip_in[7*l +: 7] = map_dout1[8*l +: 7];
    assign superstrip_valid_in[l] = lookup_valid[l]
                                 && keep
                                 && map_dout1[8*l+7]
                                 && (map_dout1[8*l +: 7] != 7'h7f);
  end

  am_clock_gate u_superstrip_gate (
    .clk         (clk),
    .enable      (|lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (superstrip_clk)
  );

  always_ff @(posedge map_clk1) begin
    if (!rst_n)
      superstrip_valid <= 6'd0;
    else
      superstrip_valid <= superstrip_valid_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      superstrip_first <= 1'b0;
    else
      superstrip_first <= lookup_first;
  end

  always_ff @(posedge superstrip_clk) begin
    superstrip <= superstrip_in;
  end

  // HIT BUS
  for (genvar l = 0; l < 6; l++) begin : g_bus
    assign hit_bus[8*l+7] = superstrip_valid[l];
    assign hit_bus[8*l +: 7] = superstrip[7*l +: 7];
  end

  assign hit_bus_first = superstrip_first;

  // BANK FIRST FLAG
  // A bank judges a crossing when the next crossing's first cycle arrives, and
  // its match bits are clear again after that. A crossing that follows one
  // with no hit on the bus has nothing to judge, so the banks get first only
  // after a crossing with hits. At idle the flag then stays low instead of
  // toggling into every match bit of every bank.
  logic bus_hits_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_hits_last <= 1'b0;
      bank_first <= 1'b0;
    end else begin
      bus_hits_last <= |superstrip_valid;
      bank_first <= lookup_first && ((|superstrip_valid) || bus_hits_last);
    end
  end

endmodule
