// Registered SRAM port 0 request, placed next to its macro.
module am_config_station #(
  parameter int ADDRESS_WIDTH = 10,
  parameter int DATA_WIDTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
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

  // STATION CLOCK
  // The gate stays open while the select is low, so that it returns high. It
  // is also open in reset, which clears a select of unknown power-up state.
  logic station_clk;

  am_clock_gate u_station_gate (
    .clk         (clk),
    .enable      (!rst_n || access || pair_second || !csb),
    .test_enable (scan_en),
    .gated_clk   (station_clk)
  );

  // SELECT AND WRITE ENABLE
  // The reset is sampled here rather than applied asynchronously. A reset edge
  // then never reaches a macro pin inside its setup window.

  always_ff @(posedge station_clk) begin
    csb <= !(pair_second || (rst_n && issue));
    web <= !(pair_second || (rst_n && issue && write));
  end

  // ADDRESS AND DATA

  always_ff @(posedge station_clk) begin
    if (access || pair_second) begin
      address <= address_next;
    end
    if ((access && write) || pair_second) begin
      data <= data_next;
    end
  end

endmodule
