// Shifts a random pattern through every scan chain of a netlist and checks each chain's length.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CHAINS = 64;
  localparam real PERIOD_NS = 50.0;

  logic                  clk = 1'b0;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  logic [MAX_CHAINS-1:0] scan_out;

  scan_shift_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // CHAIN LIST
  // +chains=N gives the number of chains, +lengthK=L the expected length of chain K.
  int chains;
  int lengths [MAX_CHAINS];
  int longest;

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $display("BENCH FAIL no usable +chains");
      $finish;
    end
    longest = 0;
    for (int k = 0; k < chains; k++) begin
      string name;
      int length;
      name = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(name, length) || length < 1) begin
        $display("BENCH FAIL no length for chain %0d", k);
        $finish;
      end
      lengths[k] = length;
      if (lengths[k] > longest) begin
        longest = lengths[k];
      end
    end
  end

  // SHIFT
  // Bit p enters at rising edge p. After edge q the chain of length L shows bit q-L+1, so
  // every output from edge L-1 on is compared, and a chain one flop short or long fails.
  localparam int MARGIN = 64;
  logic [MAX_CHAINS-1:0] pattern [];
  logic [MAX_CHAINS-1:0] expected;
  int errors [MAX_CHAINS];
  int checked [MAX_CHAINS];
  int failed;

  initial begin
    #1;
    pattern = new[2 * longest + MARGIN];
    for (int p = 0; p < pattern.size(); p++) begin
      pattern[p] = {$urandom, $urandom};
    end
    for (int k = 0; k < chains; k++) begin
      errors[k] = 0;
      checked[k] = 0;
    end

    for (int q = 0; q < pattern.size(); q++) begin
      scan_in = pattern[q];
      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < chains; k++) begin
        if (q >= lengths[k] - 1) begin
          expected = pattern[q - lengths[k] + 1];
          checked[k]++;
          if (scan_out[k] !== expected[k]) begin
            if (errors[k] < 4) begin
              $display("chain %0d: edge %0d gave %b, expected %b", k, q, scan_out[k], expected[k]);
            end
            errors[k]++;
          end
        end
      end
    end

    // RESULTS
    failed = 0;
    for (int k = 0; k < chains; k++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong", k, lengths[k], checked[k], errors[k]);
      if (errors[k] != 0 || checked[k] < lengths[k] + MARGIN) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("BENCH FAIL %0d of %0d chains", failed, chains);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
