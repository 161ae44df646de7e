// Reset synchronizer with asynchronous assertion and two-edge release.
module am_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_en,
  output logic rst_n
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge rst_pin_n) begin : stage1
    if (!rst_pin_n) begin
      sync_stage1 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_pin_n) begin : stage2
    if (!rst_pin_n) begin
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage2 <= sync_stage1;
    end
  end

  // Hold the reset inactive during shift so scan flops keep their load.
  assign rst_n = sync_stage2 | scan_en;

endmodule
