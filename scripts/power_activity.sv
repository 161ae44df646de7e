// Dumps the gate-level activity of the bench's dut over one measurement window.
module power_activity;

  // Tracing this module's own variables stops version 5.046 of the simulator with an internal
  // error (V3Localize), so only the bench and the design below are traced.
  /* verilator tracing_off */

  kempten_am_tb bench ();

  string dump_file;
  real   from_ns;
  real   to_ns;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file) || !$value$plusargs("from_ns=%f", from_ns) ||
        !$value$plusargs("to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $display("power_activity: +dump, +from_ns and +to_ns with from_ns < to_ns are needed");
      $fatal(1);
    end
    #(from_ns * 1ns);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    #((to_ns - from_ns) * 1ns);
    $dumpflush;
    $display("power_activity: %s holds %0.1f to %0.1f ns", dump_file, from_ns, to_ns);
    $finish;
  end

endmodule
