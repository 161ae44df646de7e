// Directed tests of the scrub phase and the hit gate after a core reset.
`timescale 1ns/1ps

module reset_tests_tb;

  import kempten_am_model_pkg::*;

  logic        clk = 0;
  logic        rst_n = 1;
  logic [5:0]  hit_valid = '0;
  logic [59:0] hit_strip = '0;
  logic        hit_first = 0;
  logic        cand_valid;
  logic [47:0] cand_data;
  logic        ring_clk = 0;
  logic        ring_rst_n = 1;
  logic [7:0]  ring_din = '0;
  logic [7:0]  ring_dout;
  logic        scan_en = 0;
  logic [19:0] scan_in = '0;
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

  // CLOCKS
  always #6.2375 clk = ~clk;

  initial begin
    #7.3;
    forever #12.5 ring_clk = ~ring_clk;
  end

  // VERDICT
  string test_name;
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("TEST FAIL %s: %s", test_name, message);
  endfunction

  task automatic finish_test(string summary);
    if (errors == 0)
      $display("TEST PASS %s: %s", test_name, summary);
    $finish;
  endtask

  // CYCLE COUNT
  // cycle counts the rising edges of clk since rst_n last rose.
  int edges = 0;
  int release_edge = 0;
  int cycle;

  always @(posedge clk)
    edges++;

  assign cycle = edges - release_edge;

  // RESETS
  // Held for 9 clk cycles (112 ns), the first falling edge of clk after the
  // minimum of 8 clk and 4 ring_clk cycles, half a cycle from the rising edge
  // that samples rst_n.
  task automatic pulse_resets(bit core, bit ring);
    @(negedge clk);
    if (core)
      rst_n = 0;
    if (ring)
      ring_rst_n = 0;
    #100.0;
    @(negedge clk);
    rst_n = 1;
    ring_rst_n = 1;
    if (core)
      release_edge = edges;

    // the node sees the core leave reset up to 4 ring_clk cycles late
    repeat (8) @(posedge ring_clk);
  endtask

  // RING FRAMES
  logic [7:0] frame_out [10];
  int         frame_index = -1;
  event       frame_back;

  always @(negedge ring_clk) begin
    if (frame_index < 0) begin
      if (ring_dout == 8'ha5) begin
        frame_out[0] = ring_dout;
        frame_index = 1;
      end
    end else begin
      frame_out[frame_index] = ring_dout;
      frame_index++;
      if (frame_index == 10) begin
        frame_index = -1;
        ->frame_back;
      end
    end
  end

  task automatic ring_access(input logic [3:0] op, input int target, input int address,
                             input logic [31:0] data, output logic [31:0] data_back,
                             output logic [7:0] status);
    logic [79:0] bytes;

    bytes = {8'ha5, 8'h00, op, 4'(target), 16'(address), data, 8'h00};
    for (int index = 0; index < 10; index++) begin
      @(negedge ring_clk);
      ring_din = bytes[8 * (9 - index) +: 8];
    end
    @(negedge ring_clk);
    ring_din = 8'h00;
    @(frame_back);
    data_back = {frame_out[5], frame_out[6], frame_out[7], frame_out[8]};
    status = frame_out[9];

    // frames for one node start at least 16 ring_clk cycles apart
    repeat (6) @(negedge ring_clk);
  endtask

  task automatic ring_write(int target, int address, logic [31:0] data);
    logic [31:0] data_back;
    logic [7:0]  status;

    ring_access(OP_WRITE, target, address, data, data_back, status);
    if (status != STATUS_DONE)
      fail($sformatf("write of target %0d address %0d got status %h", target, address, status));
  endtask

  task automatic read_status(output logic [31:0] value);
    logic [7:0] status;

    ring_access(OP_READ, TARGET_REGISTERS, REG_STATUS, 32'd0, value, status);
    if (status != STATUS_DONE)
      fail($sformatf("STATUS read got status %h", status));
  endtask

  // HIT PINS
  // From the pin cycle sampled at edge hits_from on, every crossing has one
  // hit on layer 0 at strip HIT_STRIP, in its first cycle.
  localparam int          HIT_STRIP = 5;
  localparam logic [6:0]  HIT_SUPERSTRIP = 7'd9;
  localparam logic [31:0] CANDIDATE_WORD = 32'h1234_5678;

  int hits_from = -1;

  always @(negedge clk) begin
    if (hits_from >= 0 && cycle + 1 >= hits_from) begin
      hit_first <= ((cycle + 1 - hits_from) % 2) == 0;
      hit_valid <= ((cycle + 1 - hits_from) % 2) == 0 ? 6'b000001 : 6'b000000;
      hit_strip <= 60'(HIT_STRIP);
    end else begin
      hit_first <= 0;
      hit_valid <= '0;
      hit_strip <= '0;
    end
  end

  // SCRUB PHASE
  // After a core reset the scrubber's slots end at the rising edges 8k + 3
  // after rst_n rises, so the hit gate opens at a fixed cycle modulo eight.
  // With hit_first first sampled high at edge 101, that cycle is a crossing
  // boundary and the first crossing to pass the gate has a number of 0
  // modulo 4. A run that rises one slot later moves it by four crossings, so
  // the test sweeps the run write over nine ring_clk cycles, more than one
  // slot. Slots that end one cycle late open the gate at the next boundary.
  localparam int PHASE_HITS_FROM = 101;
  localparam int PHASE_RESIDUE = 0;

  task automatic scrub_phase();
    logic [63:0] road_word;
    logic [41:0] pattern;
    int          run_cycle;
    int          crossing;
    string       crossings;

    pulse_resets(1, 1);

    // road 0 fires on the one hit
    pattern = road_code::unused_pattern();
    pattern[6:0] = HIT_SUPERSTRIP;
    road_word = road_code::encode_road(pattern);
    ring_write(0, HIT_STRIP, {24'd0, 1'b1, HIT_SUPERSTRIP});
    ring_write(TARGET_GOLDEN, 0, road_word[31:0]);
    ring_write(TARGET_GOLDEN, 1, road_word[63:32]);
    ring_write(TARGET_CANDIDATE, 0, CANDIDATE_WORD);

    for (int delay = 0; delay < 9; delay++) begin

      // core reset with the tables loaded
      hits_from = -1;
      ring_write(TARGET_REGISTERS, REG_CONTROL, 32'd0);
      pulse_resets(1, 0);
      hits_from = PHASE_HITS_FROM;
      ring_write(TARGET_REGISTERS, REG_THRESHOLD, 32'd1);
      repeat (delay) @(posedge ring_clk);
      ring_write(TARGET_REGISTERS, REG_CONTROL, 32'd1);
      run_cycle = cycle;

      // first candidate
      do
        @(negedge clk);
      while (!cand_valid && cycle < run_cycle + 2600);
      if (!cand_valid) begin
        fail($sformatf("no candidate within 2600 cycles of the run write answered at cycle %0d", run_cycle));
        break;
      end
      crossing = int'(cand_data[47:40]);
      crossings = {crossings, $sformatf(" %0d", crossing)};
      $display("run write answered at cycle %0d, first candidate of crossing %0d at cycle %0d", run_cycle, crossing, cycle);
      if (cand_data[39:32] != 8'd0 || cand_data[31:0] != CANDIDATE_WORD)
        fail($sformatf("first candidate %h, expected road 0 with word %h", cand_data, CANDIDATE_WORD));
      if (crossing % 4 != PHASE_RESIDUE)
        fail($sformatf("first candidate of crossing %0d at cycle %0d, expected a crossing of %0d modulo 4",
                       crossing, cycle, PHASE_RESIDUE));
    end
    finish_test($sformatf("first candidates of crossings%s for nine run write times", crossings));
  endtask

  // GATE RESET
  // The gate stays open when run clears, and must shut at the core reset.
  task automatic gate_reset();
    logic [31:0] status_word;
    int          polls;

    pulse_resets(1, 1);
    ring_write(TARGET_REGISTERS, REG_CONTROL, 32'd1);

    // about one scrub pass
    polls = 0;
    do begin
      repeat (100) @(posedge ring_clk);
      read_status(status_word);
      polls++;
    end while (!status_word[1] && polls < 20);
    if (!status_word[1])
      fail($sformatf("hit gate still shut %0d cycles after run was set", cycle));

    ring_write(TARGET_REGISTERS, REG_CONTROL, 32'd0);
    read_status(status_word);
    if (status_word[1:0] != 2'b10)
      fail($sformatf("STATUS %h after run cleared, expected the gate still open and run clear", status_word));

    pulse_resets(1, 0);
    read_status(status_word);
    if (status_word[1:0] != 2'b00)
      fail($sformatf("STATUS %h after the core reset, expected the gate shut and run clear", status_word));
    finish_test($sformatf("STATUS %h after the core reset", status_word));
  endtask

  // TEST SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    case (test_name)
      "scrub_phase": scrub_phase();
      "gate_reset":  gate_reset();
      default: begin
        fail("unknown test, use +test=scrub_phase or +test=gate_reset");
        $finish;
      end
    endcase
  end

  initial begin
    #2ms;
    fail("time-out at 2 ms");
    $finish;
  end

endmodule
