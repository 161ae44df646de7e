`timescale 1ns/1ps
// Forces bank returns to bad parity at the bank pins and checks the counters and candidates.
module parity_tb;

  localparam real CLK_PERIOD_NS = 12.475;
  localparam real RING_PERIOD_NS = 25.0;
  localparam int LAYERS = 6;

  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam int TARGET_GOLDEN = 6;
  localparam int TARGET_CANDIDATE = 7;
  localparam int TARGET_REGISTERS = 8;
  localparam int REG_CONTROL = 0;
  localparam int REG_THRESHOLD = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_PARITY_ERRORS = 4;
  localparam int REG_DROPPED_ROADS = 5;
  localparam logic [7:0] STATUS_DONE = 8'h01;

  // forcing kinds
  localparam int KEEP = 0;
  localparam int VALID_SET = 1;
  localparam int VALID_CLEAR = 2;

  // road plan
  localparam int PATTERN_P = 0;            // roads 9, 73, 137, 201
  localparam int PATTERN_Q = 1;            // road 230 alone
  localparam int EXTRA_INDEX = 50;         // local road set in forced returns, never stored

  // PINS
  logic        clk;
  logic        rst_n;
  logic [5:0]  hit_valid;
  logic [59:0] hit_strip;
  logic        hit_first;
  logic        cand_valid;
  logic [47:0] cand_data;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [7:0]  ring_din;
  logic [7:0]  ring_dout;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  kempten_am dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hit_valid  (hit_valid),
    .hit_strip  (hit_strip),
    .hit_first  (hit_first),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_din   (ring_din),
    .ring_dout  (ring_dout),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  // +selftest=count expects one error too many and +selftest=even forces good
  // parity. Each must make the run fail.
  string selftest;
  int    error_count;
  int    cycle;

  initial begin
    if (!$value$plusargs("selftest=%s", selftest))
      selftest = "none";
    error_count = 0;
  end

  task fail(input string message);
    error_count = error_count + 1;
    $display("PARITY ERROR %0d (clk cycle %0d): %s", error_count, cycle, message);
    if (error_count >= 30) begin
      $display("PARITY FAIL %0d errors, run stopped", error_count);
      $finish;
    end
  endtask

  // CLOCKS
  initial begin
    clk = 0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #7.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ROAD CODE
  function automatic logic [63:0] encode_road(input logic [41:0] pattern);
    logic [63:0] word;
    int position;
    int k;
    word = 64'd0;
    word[41:0] = pattern;
    k = 0;
    for (position = 3; position <= 48; position = position + 1)
      if ((position & (position - 1)) != 0) begin
        for (int j = 0; j < 6; j = j + 1)
          if (position[j] && pattern[k])
            word[42 + j] = ~word[42 + j];
        k = k + 1;
      end
    word[48] = ^word[47:0];
    return word;
  endfunction

  function automatic logic [6:0] superstrip_of(input int pattern, input int layer);
    return pattern == PATTERN_P ? 7'(20 + layer) : 7'(40 + layer);
  endfunction

  function automatic int strip_of(input int pattern, input int layer);
    return pattern == PATTERN_P ? 100 + 7 * layer : 600 + 11 * layer;
  endfunction

  function automatic logic [41:0] stored_pattern(input int road);
    logic [41:0] pattern;
    int kind;
    kind = -1;
    if (road % 64 == 9)
      kind = PATTERN_P;
    if (road == 230)
      kind = PATTERN_Q;
    for (int layer = 0; layer < LAYERS; layer = layer + 1)
      pattern[7 * layer +: 7] = kind < 0 ? 7'd127 : superstrip_of(kind, layer);
    return pattern;
  endfunction

  function automatic logic [31:0] candidate_word(input int road);
    return 32'h5a00_0000 | (road * 32'h0001_0203);
  endfunction

  // RING SENDER AND MONITOR
  // Frames of this node are sent 16 ring cycles apart and come back in order,
  // so the n-th frame seen on ring_dout answers the n-th frame sent.
  int          frames_sent;
  int          frames_back;
  logic [7:0]  frame_status [0:2047];
  logic [31:0] frame_data [0:2047];
  logic [79:0] frame_sent [0:2047];
  bit          out_in_frame;
  int          out_position;
  logic [79:0] out_bytes;

  initial begin
    frames_sent = 0;
    frames_back = 0;
    out_in_frame = 0;
    ring_din = 8'h00;
  end

  always @(posedge ring_clk) begin
    if (out_in_frame) begin
      out_bytes[8 * (9 - out_position) +: 8] = ring_dout;
      if (out_position == 9) begin
        frame_status[frames_back % 2048] = ring_dout;
        frame_data[frames_back % 2048] = out_bytes[39:8];
        if (ring_dout !== STATUS_DONE)
          fail($sformatf("frame %h returned status %h", frame_sent[frames_back % 2048], ring_dout));
        frames_back = frames_back + 1;
        out_in_frame = 0;
      end
      out_position = out_position + 1;
    end else if (ring_dout === 8'ha5) begin
      out_in_frame = 1;
      out_position = 1;
      out_bytes[79:72] = ring_dout;
    end
  end

  task send_frame(input logic [3:0] op, input int target, input int address, input logic [31:0] data, output int id);
    logic [79:0] bytes;
    bytes = {8'ha5, 8'h00, op, 4'(target), 16'(address), data, 8'h00};
    id = frames_sent;
    frame_sent[id % 2048] = bytes;
    frames_sent = frames_sent + 1;
    for (int index = 0; index < 16; index = index + 1) begin
      @(posedge ring_clk);
      ring_din <= index < 10 ? bytes[8 * (9 - index) +: 8] : 8'h00;
    end
  endtask

  task ring_write(input int target, input int address, input logic [31:0] data);
    int id;
    send_frame(OP_WRITE, target, address, data, id);
  endtask

  task wait_frames();
    int limit;
    limit = 0;
    while (frames_back < frames_sent && limit < 200) begin
      @(posedge ring_clk);
      limit = limit + 1;
    end
    if (frames_back < frames_sent)
      fail($sformatf("%0d frames sent, %0d came back", frames_sent, frames_back));
  endtask

  task read_register(input int address, output logic [31:0] value);
    int id;
    send_frame(OP_READ, TARGET_REGISTERS, address, 32'd0, id);
    wait_frames();
    value = frame_data[id % 2048];
  endtask

  // HIT DRIVER
  // hit_first runs with period two from hits_start on. A planned crossing is
  // driven at the next first cycle.
  int          hits_start;
  int          firsts_driven;
  bit          crossing_pending;
  bit          crossing_second;
  int          crossing_pattern;
  int          crossing_last;        // cycle of the second cycle's pins
  int          crossing_number;

  initial begin
    cycle = 0;
    hits_start = -1;
    firsts_driven = 0;
    crossing_pending = 0;
    crossing_second = 0;
    hit_valid = 6'd0;
    hit_strip = 60'd0;
    hit_first = 0;
  end

  task drive_crossing_cycle(input int pattern, input int half);
    logic [59:0] strips;
    // Each layer's hit goes in the first cycle for even layers, else in the second.
    for (int layer = 0; layer < LAYERS; layer = layer + 1)
      strips[10 * layer +: 10] = 10'(strip_of(pattern, layer));
    hit_valid <= half == 0 ? 6'b010101 : 6'b101010;
    hit_strip <= strips;
  endtask

  always @(posedge clk) begin
    check_candidates();
    cycle = cycle + 1;
    if (hits_start >= 0 && cycle >= hits_start) begin
      if ((cycle - hits_start) % 2 == 0) begin
        hit_first <= 1;
        firsts_driven = firsts_driven + 1;
        if (crossing_pending) begin
          crossing_number = (firsts_driven - 1) % 256;
          drive_crossing_cycle(crossing_pattern, 0);
          crossing_second = 1;
        end else begin
          hit_valid <= 6'd0;
          hit_strip <= 60'($random);
        end
      end else begin
        hit_first <= 0;
        if (crossing_second) begin
          drive_crossing_cycle(crossing_pattern, 1);
          crossing_last = cycle;
          crossing_second = 0;
          crossing_pending = 0;
        end else begin
          hit_valid <= 6'd0;
          hit_strip <= 60'($random);
        end
      end
    end
  end

  // CANDIDATE MONITOR
  int          expect_road [0:1];
  int          expect_cycle [0:1];
  int          expect_crossing;
  int          candidates_seen;
  int          candidates_expected;

  initial begin
    expect_cycle[0] = -1;
    expect_cycle[1] = -1;
    candidates_seen = 0;
    candidates_expected = 0;
  end

  task check_candidates();
    int slot;
    if (hits_start < 0)
      return;
    slot = -1;
    if (cycle == expect_cycle[0])
      slot = 0;
    if (cycle == expect_cycle[1])
      slot = 1;
    if (cand_valid !== 1'b1 && cand_valid !== 1'b0)
      fail("cand_valid unknown");
    else if (cand_valid) begin
      if (slot < 0)
        fail($sformatf("unexpected candidate %h", cand_data));
      else if (cand_data !== {8'(expect_crossing), 8'(expect_road[slot]), candidate_word(expect_road[slot])})
        fail($sformatf("candidate %h, expected road %0d of crossing %0d", cand_data, expect_road[slot], expect_crossing));
      else
        candidates_seen = candidates_seen + 1;
    end else begin
      if (slot >= 0)
        fail($sformatf("no candidate, expected road %0d of crossing %0d", expect_road[slot], expect_crossing));
      if (cand_data !== 48'd0)
        fail($sformatf("cand_data %h with cand_valid low", cand_data));
    end
  endtask

  // RETURN FORCING
  logic [65:0] forced_return0;
  logic [65:0] forced_return1;
  logic [65:0] forced_return2;
  logic [65:0] forced_return3;

  `include "returns.svh"

  // The live road bits stay and the extra road is added, so a bad return whose
  // bits were used would give a candidate for its own road or for road 64b+50.
  function automatic logic [65:0] bad_return(input logic [65:0] live, input int kind);
    logic [64:0] bits;
    bits = live[64:0];
    bits[EXTRA_INDEX] = 1'b1;
    bits[64] = kind == VALID_SET;
    if (selftest == "even")
      return {^bits, bits};
    return {~^bits, bits};
  endfunction

  // West banks (0, 2) hold their return in the cycle after E6, east banks
  // (1, 3) after E7, with E1 the edge that samples the last hit.
  function automatic int return_offset(input int bank);
    return bank % 2 == 0 ? 6 : 7;
  endfunction

  // Icarus evaluates the right side of a force only once, so the value is
  // set before the force and left alone until the release.
  task force_bank(input int bank, input int kind, input logic firing);
    logic [65:0] live;
    read_return(bank, live);
    if (live[64] !== firing || ^live === 1'bx)
      fail($sformatf("bank %0d return %h in its return cycle, valid expected %0d", bank, live, firing));
    case (bank)
      0: forced_return0 = bad_return(live, kind);
      1: forced_return1 = bad_return(live, kind);
      2: forced_return2 = bad_return(live, kind);
      default: forced_return3 = bad_return(live, kind);
    endcase
    force_return(bank);
  endtask

  // CASES
  int expected_parity;
  int expected_dropped;
  int case_count;

  initial begin
    expected_parity = 0;
    expected_dropped = 0;
    case_count = 0;
  end

  task run_case(input string name, input int pattern, input int kind0, input int kind1, input int kind2, input int kind3);
    int kinds [0:3];
    int fired [0:3];
    int candidates [0:3];
    int candidate_count;
    int bad_count;
    int last;
    logic [65:0] live;
    logic [31:0] parity_read;
    logic [31:0] dropped_read;

    kinds[0] = kind0;
    kinds[1] = kind1;
    kinds[2] = kind2;
    kinds[3] = kind3;

    // A bad return counts once in PARITY_ERRORS, and its roads neither leave
    // as candidates nor count in DROPPED_ROADS.
    candidate_count = 0;
    bad_count = 0;
    for (int bank = 0; bank < 4; bank = bank + 1) begin
      if (pattern == PATTERN_P)
        fired[bank] = 1;
      else
        fired[bank] = bank == 3;
      if (kinds[bank] != KEEP)
        bad_count = bad_count + 1;
      else if (fired[bank]) begin
        candidates[candidate_count] = pattern == PATTERN_P ? 64 * bank + 9 : 230;
        candidate_count = candidate_count + 1;
      end
    end

    // crossing
    @(posedge clk);
    crossing_pattern = pattern;
    crossing_pending = 1;
    wait (crossing_pending == 0);
    last = crossing_last;
    expect_crossing = crossing_number;
    expect_road[0] = candidate_count > 0 ? candidates[0] : -1;
    expect_road[1] = candidate_count > 1 ? candidates[1] : -1;
    expect_cycle[0] = candidate_count > 0 ? last + 10 : -1;
    expect_cycle[1] = candidate_count > 1 ? last + 11 : -1;

    // forced returns
    for (int offset = 6; offset <= 8; offset = offset + 1) begin
      wait (cycle == last + offset);
      #2;
      for (int bank = 0; bank < 4; bank = bank + 1) begin
        if (kinds[bank] != KEEP && return_offset(bank) == offset - 1)
          release_return(bank);
        if (kinds[bank] != KEEP && return_offset(bank) == offset)
          force_bank(bank, kinds[bank], fired[bank]);
      end

      // The road register loads zero after the return cycle, so a released
      // pin that still reads nonzero means the simulator kept the forced value.
      #1;
      for (int bank = 0; bank < 4; bank = bank + 1)
        if (kinds[bank] != KEEP && return_offset(bank) == offset - 1) begin
          read_return(bank, live);
          if (live !== 66'd0)
            fail($sformatf("bank %0d return pin reads %h after its release, expected zero", bank, live));
        end
    end

    // counters
    wait (cycle == last + 24);
    expected_parity = expected_parity + bad_count;
    if (candidate_count > 2)
      expected_dropped = expected_dropped + candidate_count - 2;
    candidates_expected = candidates_expected + (candidate_count > 2 ? 2 : candidate_count);
    read_register(REG_PARITY_ERRORS, parity_read);
    read_register(REG_DROPPED_ROADS, dropped_read);
    case_count = case_count + 1;
    $display("case %0d %s: crossing %0d, candidates %0d %0d, PARITY_ERRORS %0d (expected %0d), DROPPED_ROADS %0d (expected %0d)",
             case_count, name, expect_crossing, expect_road[0], expect_road[1],
             parity_read, expected_parity + (selftest == "count"), dropped_read, expected_dropped);
    if (parity_read !== 32'(expected_parity + (selftest == "count")))
      fail($sformatf("%s: PARITY_ERRORS %0d, expected %0d", name, parity_read, expected_parity + (selftest == "count")));
    if (dropped_read !== 32'(expected_dropped))
      fail($sformatf("%s: DROPPED_ROADS %0d, expected %0d", name, dropped_read, expected_dropped));
    expect_cycle[0] = -1;
    expect_cycle[1] = -1;
  endtask

  // SEQUENCE
  logic [31:0] value;
  int          run_cycle;

  initial begin
    rst_n = 1;
    ring_rst_n = 1;
    scan_en = 0;
    scan_in = 20'd0;

    // both resets, pins high first so that the reset nets have a falling edge
    repeat (3) @(posedge ring_clk);
    #3;
    rst_n = 0;
    ring_rst_n = 0;
    #250;
    rst_n = 1;
    ring_rst_n = 1;
    repeat (8) @(posedge ring_clk);
    hits_start = cycle + 10;

    // configuration
    for (int layer = 0; layer < LAYERS; layer = layer + 1) begin
      ring_write(layer, strip_of(PATTERN_P, layer), {24'd0, 1'b1, superstrip_of(PATTERN_P, layer)});
      ring_write(layer, strip_of(PATTERN_Q, layer), {24'd0, 1'b1, superstrip_of(PATTERN_Q, layer)});
    end
    for (int road = 0; road < 256; road = road + 1) begin
      logic [63:0] word;
      word = encode_road(stored_pattern(road));
      ring_write(TARGET_GOLDEN, 2 * road, word[31:0]);
      ring_write(TARGET_GOLDEN, 2 * road + 1, word[63:32]);
    end
    for (int bank = 0; bank < 4; bank = bank + 1) begin
      ring_write(TARGET_CANDIDATE, 64 * bank + 9, candidate_word(64 * bank + 9));
      ring_write(TARGET_CANDIDATE, 64 * bank + EXTRA_INDEX, candidate_word(64 * bank + EXTRA_INDEX));
    end
    ring_write(TARGET_CANDIDATE, 230, candidate_word(230));
    ring_write(TARGET_REGISTERS, REG_THRESHOLD, 32'd4);
    wait_frames();
    $display("configuration loaded: %0d frames, clk cycle %0d", frames_back, cycle);

    // run and hit gate
    ring_write(TARGET_REGISTERS, REG_CONTROL, 32'd1);
    run_cycle = cycle;
    value = 32'd0;
    while (!value[1] && cycle < run_cycle + 2400)
      read_register(REG_STATUS, value);
    if (!value[1])
      fail($sformatf("hit gate still closed, STATUS %h", value));
    $display("hit gate open, STATUS %h, clk cycle %0d", value, cycle);
    read_register(REG_PARITY_ERRORS, value);
    if (value !== 32'd0)
      fail($sformatf("PARITY_ERRORS %0d before any forced return", value));

    run_case("P, no force", PATTERN_P, KEEP, KEEP, KEEP, KEEP);
    run_case("P, bank 0 valid set", PATTERN_P, VALID_SET, KEEP, KEEP, KEEP);
    run_case("P, bank 1 valid set", PATTERN_P, KEEP, VALID_SET, KEEP, KEEP);
    run_case("P, bank 2 valid set", PATTERN_P, KEEP, KEEP, VALID_SET, KEEP);
    run_case("P, bank 3 valid set", PATTERN_P, KEEP, KEEP, KEEP, VALID_SET);
    run_case("P, bank 0 valid clear", PATTERN_P, VALID_CLEAR, KEEP, KEEP, KEEP);
    run_case("P, bank 1 valid clear", PATTERN_P, KEEP, VALID_CLEAR, KEEP, KEEP);
    run_case("P, bank 2 valid clear", PATTERN_P, KEEP, KEEP, VALID_CLEAR, KEEP);
    run_case("P, bank 3 valid clear", PATTERN_P, KEEP, KEEP, KEEP, VALID_CLEAR);
    run_case("Q, bank 0 valid clear", PATTERN_Q, VALID_CLEAR, KEEP, KEEP, KEEP);
    run_case("Q, bank 2 valid set", PATTERN_Q, KEEP, KEEP, VALID_SET, KEEP);
    run_case("Q, bank 3 valid set", PATTERN_Q, KEEP, KEEP, KEEP, VALID_SET);
    run_case("P, all banks valid set", PATTERN_P, VALID_SET, VALID_SET, VALID_SET, VALID_SET);
    run_case("P, all banks valid clear", PATTERN_P, VALID_CLEAR, VALID_CLEAR, VALID_CLEAR, VALID_CLEAR);
    run_case("Q, all banks mixed", PATTERN_Q, VALID_SET, VALID_CLEAR, VALID_SET, VALID_CLEAR);
    run_case("Q, no force", PATTERN_Q, KEEP, KEEP, KEEP, KEEP);
    run_case("P, no force", PATTERN_P, KEEP, KEEP, KEEP, KEEP);

    if (candidates_seen != candidates_expected)
      fail($sformatf("%0d candidates seen, expected %0d", candidates_seen, candidates_expected));
    if (error_count == 0)
      $display("PARITY PASS %0d cases, clk cycle %0d", case_count, cycle);
    else
      $display("PARITY FAIL %0d errors", error_count);
    $finish;
  end

  // A run that stops early never reaches the verdict above.
  initial begin
    #2000000;
    $display("PARITY FAIL timeout at clk cycle %0d", cycle);
    $finish;
  end

endmodule
