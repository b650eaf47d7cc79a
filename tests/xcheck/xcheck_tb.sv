`timescale 1ns/1ps

`ifndef PCL_TOP
`define PCL_TOP malinau_pcl
`endif

module xcheck_tb;

  parameter real CORE_NS = 0.769;
  parameter int SLICES = 4;

  localparam int RULE_BITS = 9 + $clog2(SLICES);
  localparam real APB_NS = 10.0;
  localparam real RESET_START_NS = 5.0;
  localparam real RESET_NS = 30.0;      // the specified minimum length of either reset
  localparam real CHECK_NS = 400.0;     // checked after both resets end

  // PINS
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         key_ready;
  logic         match_valid;
  logic [15:0]  match_tag;
  logic [RULE_BITS-1:0] match_rule;
  logic         match_hit;
  logic         match_last;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [8:0]   scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  `PCL_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .key_valid(1'b0),
    .key_ready(key_ready),
    .key_data(104'd0),
    .key_tag(16'd0),
    .match_valid(match_valid),
    .match_ready(1'b1),
    .match_tag(match_tag),
    .match_rule(match_rule),
    .match_hit(match_hit),
    .match_last(match_last),
    .apb_addr(12'd0),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(1'b0),
    .apb_wdata(32'd0),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out),
    .mbist_en(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // CLOCKS
  // The APB clock starts a quarter period late, so that no edge of it meets a core edge.
  initial begin
    clk = 1'b0;
    forever begin
      #(CORE_NS / 2.0) clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #(APB_NS / 4.0);
    forever begin
      #(APB_NS / 2.0) pclk = ~pclk;
    end
  end

  // RESETS
  logic checking;

  initial begin
    checking = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    #(RESET_START_NS);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    #(CHECK_NS);
    checking = 1'b0;
    report();
  end

  // CHECKS
  // Each control output is read at the falling edge of its own clock.
  int core_samples;
  int apb_samples;
  int unknown [string];
  realtime first [string];

  function automatic void sample(string name, logic value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first[name] = $realtime;
      end
      unknown[name]++;
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      sample("key_ready", key_ready);
      sample("match_valid", match_valid);
      sample("mbist_done", mbist_done);
      sample("mbist_fail", mbist_fail);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      apb_samples++;
      sample("apb_ready", apb_ready);
      sample("apb_slverr", apb_slverr);
    end
  end

  task automatic report();
    $display("%0d core and %0d APB samples in %0.1f ns after both resets of %0.1f ns", core_samples, apb_samples,
      CHECK_NS, RESET_NS);
    foreach (unknown[name]) begin
      $display("unknown %s in %0d samples, first at %0.3f ns", name, unknown[name], first[name]);
    end
    if (core_samples == 0 || apb_samples == 0) begin
      $error("no samples taken");
      $display("XCHECK FAIL");
    end else if (unknown.num() > 0) begin
      $error("%0d control outputs unknown after reset", unknown.num());
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  endtask

endmodule
