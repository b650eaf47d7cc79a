`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 2;

  localparam real SHIFT_NS = 10.0;
  localparam int MARGIN = 32;           // flush cycles beyond the longest expected chain

  // PINS
  logic              clk;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut #(
    .CHAINS(CHAINS)
  ) dut (
    .clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(SHIFT_NS / 2.0) clk = ~clk;
    end
  end

  // EXPECTED LENGTHS
  int expected [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        expected[chain] = 0;
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
  end

  // SHIFT
  // Zeros then ones fill every chain, the step between them being the marker that gives the
  // measured length, and a random pattern follows. Inputs change and outputs are read on the
  // falling edge, half a period away from the capturing edge.
  logic [CHAINS-1:0] applied [$];
  logic [CHAINS-1:0] observed [$];
  int flush;
  int pattern;
  int total;

  task automatic shift(input logic [CHAINS-1:0] bits);
    @(negedge clk);
    observed.push_back(scan_out);
    scan_in = bits;
    applied.push_back(bits);
  endtask

  initial begin
    logic [CHAINS-1:0] bits;

    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    #1;
    flush = longest + MARGIN;
    pattern = longest + MARGIN;

    for (int cycle = 0; cycle < flush; cycle++) begin
      shift('0);
    end
    for (int cycle = 0; cycle < flush; cycle++) begin
      shift('1);
    end
    for (int cycle = 0; cycle < pattern; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = 1'($urandom);
      end
      shift(bits);
    end
    for (int cycle = 0; cycle < flush; cycle++) begin
      shift('0);
    end
    shift('0);
    total = applied.size();

    check_chains();
  end

  // CHECK
  // The bit applied before edge n leaves the last flop of a chain of length L after edge n + L - 1,
  // where it is read before edge n + L. A chain that inverts an odd number of times returns the
  // complement, and its polarity is read from the zero flush.
  task automatic check_chains();
    int failures;
    failures = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      logic polarity;
      int measured;
      int errors;
      int first_error;
      string verdict;

      polarity = observed[flush][chain];
      measured = 0;
      for (int cycle = flush + 1; cycle <= 2 * flush; cycle++) begin
        if (observed[cycle][chain] !== polarity) begin
          measured = cycle - flush;
          break;
        end
      end

      errors = 0;
      first_error = -1;
      if (expected[chain] > 0) begin
        for (int cycle = expected[chain]; cycle < total; cycle++) begin
          if (observed[cycle][chain] !== (applied[cycle - expected[chain]][chain] ^ polarity)) begin
            if (errors == 0) begin
              first_error = cycle;
            end
            errors++;
          end
        end
      end

      if (expected[chain] == 0) begin
        verdict = "FAIL (no expected length)";
      end else if ($isunknown(polarity)) begin
        verdict = "FAIL (output unknown after the zero flush)";
      end else if (measured != expected[chain]) begin
        verdict = "FAIL (measured length differs)";
      end else if (errors > 0) begin
        verdict = $sformatf("FAIL (%0d wrong bits, first at cycle %0d)", errors, first_error);
      end else begin
        verdict = "PASS";
      end
      if (verdict != "PASS") begin
        failures++;
      end

      $display("chain %0d  length %0d  expected %0d  %s  %s", chain, measured, expected[chain],
        polarity === 1'b1 ? "inverting" : polarity === 1'b0 ? "direct" : "unknown", verdict);
    end

    $display("%0d chains, %0d shift cycles, %0d failed", CHAINS, total, failures);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d of %0d chains failed", failures, CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  endtask

endmodule
