// Latch-based clock gate on the kit's scan clock-gate cell.
module am_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The cell latches GATE and SCE while clk is low, so enable must come from
  // logic launched on the rising edge of clk and settle before the next one.
  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
