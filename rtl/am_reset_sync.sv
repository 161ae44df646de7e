// Reset synchronizer with two-edge release. With EDGE_ASSERT set, the reset
// asserts just after the first edge after the pin falls; without it, at once.
module am_reset_sync #(
  // A domain whose clock gates take the reset in their enables sets it, so
  // that every gate enable and every asynchronous clear in the domain changes
  // only just after an edge. A domain without clock gates keeps the
  // asynchronous assertion, which clears its outputs while the pin is low.
  parameter bit EDGE_ASSERT = 1'b0
) (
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

  if (EDGE_ASSERT) begin : g_edge
    // No asynchronous clear: the stage samples the first stage's fall.
    always_ff @(posedge clk) begin : stage2
      sync_stage2 <= sync_stage1;
    end
  end else begin : g_pin
    always_ff @(posedge clk or negedge rst_pin_n) begin : stage2
      if (!rst_pin_n) begin
        sync_stage2 <= 1'b0;
      end else begin
        sync_stage2 <= sync_stage1;
      end
    end
  end

  // Hold the reset inactive during shift so scan flops keep their load.
  assign rst_n = sync_stage2 | scan_en;

endmodule
