// Two-flop synchronizer for signals entering a clock domain.
module am_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  always_ff @(posedge clk or negedge rst_n) begin : stage1
    if (!rst_n) begin
      sync_stage1 <= '0;
    end else begin
      sync_stage1 <= d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin : stage2
    if (!rst_n) begin
      sync_stage2 <= '0;
    end else begin
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule
