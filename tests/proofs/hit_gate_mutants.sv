// Hit gate against a copy whose pass gate is held open.
module hit_gate_mutants (
  input logic clk,
  input logic rst_n,
  input logic run,
  input logic slot_end,
  input logic boundary
);

  // Every proof step is one clk cycle.
  always @(*) assume (clk);

  // BOTH GATES
  // Index 0 is the original, index 1 the mutated copy.
  logic gate_open [2];

  am_hit_gate u_original (
    .clk, .rst_n, .scan_en (1'b0), .run, .slot_end, .boundary, .gate_open (gate_open[0])
  );

  am_hit_gate_mutant u_mutant (
    .clk, .rst_n, .scan_en (1'b0), .run, .slot_end, .boundary, .gate_open (gate_open[1])
  );

  // EQUAL OUTPUT
  always @(*) begin
    assert (gate_open[0] == gate_open[1]);
  end

endmodule
