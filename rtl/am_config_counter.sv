// Saturating 16-bit event counter, cleared by a register write.
module am_config_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [15:0]           count
);

  logic [16:0] sum;

  // An event in the clearing cycle is counted.
  assign sum = (clear ? 17'd0 : {1'b0, count}) + 17'(step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (clear || step != '0) begin
      count <= sum[16] ? 16'hFFFF : sum[15:0];
    end
  end

endmodule
