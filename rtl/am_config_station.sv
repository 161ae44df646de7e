// Registered SRAM port 0 request, placed next to its macro.
module am_config_station #(
  parameter int ADDRESS_WIDTH = 10,
  parameter int DATA_WIDTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     access,       // loads address and data
  input  logic                     issue,        // selects the macro unless in reset
  input  logic                     write,
  input  logic                     pair_second,  // second golden word, issued through a reset
  input  logic [ADDRESS_WIDTH-1:0] address_next,
  input  logic [DATA_WIDTH-1:0]    data_next,
  output logic                     csb,
  output logic                     web,
  output logic [ADDRESS_WIDTH-1:0] address,
  output logic [DATA_WIDTH-1:0]    data
);

  // SELECT AND WRITE ENABLE
  // The reset is sampled here rather than applied asynchronously. A reset edge
  // then never reaches a macro pin inside its setup window.

  always_ff @(posedge clk) begin
    csb <= !(pair_second || (rst_n && issue));
    web <= !(pair_second || (rst_n && issue && write));
  end

  // ADDRESS AND DATA

  always_ff @(posedge clk) begin
    if (access || pair_second) begin
      address <= address_next;
    end
    if ((access && write) || pair_second) begin
      data <= data_next;
    end
  end

endmodule
