// Hit gate: holds crossings back until a whole scrub pass has reached the banks.
module am_hit_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic run,
  input  logic slot_end,              // a scrub slot ends at this edge
  input  logic boundary,
  output logic gate_open
);

  // CLOSING EVENT
  logic run_last;
  logic run_rise;

  assign run_rise = run && !run_last;

  // PASS COUNT AND DRAIN
  logic       counting;               // the slot in progress began after the event
  logic [8:0] visits;
  logic [3:0] drain;
  logic       drained;
  logic       opened;
  logic       pass_clk;

  assign drained = (drain == 4'd8);

  // Once the gate has opened, the count and the drain are complete, and only
  // a change of run can move these registers. opened and run_last reach the
  // enable and reset synchronously, and opened can stay set with run clear
  // while the gate is shut, so reset must open it.
  am_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (!rst_n || !opened || run != run_last),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      visits <= 9'd0;
      drain <= 4'd0;
    end else begin
      if (run_rise) begin
        counting <= 1'b0;
        visits <= 9'd0;
        drain <= 4'd0;
      end else begin
        if (slot_end)
          counting <= 1'b1;
        if (slot_end && counting && !visits[8])
          visits <= visits + 9'd1;
        if (visits[8] && !drained)
          drain <= drain + 4'd1;
      end
    end
  end

  always_ff @(posedge pass_clk) begin
    if (!rst_n) begin
      run_last <= 1'b0;
      opened <= 1'b0;
    end else begin
      run_last <= run;
      if (run_rise)
        opened <= 1'b0;
      else if (drained && boundary)
        opened <= 1'b1;
    end
  end

  // The rise of run shuts the gate in the same cycle, so the crossing then at
  // the pins is already dropped.
  assign gate_open = opened && !run_rise;

endmodule
