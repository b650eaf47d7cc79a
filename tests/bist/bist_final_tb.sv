`timescale 1ns/1ps

`ifndef PCL_TOP
`define PCL_TOP malinau_pcl
`endif

module bist_final_tb;

  parameter real CORE_NS = 0.769;
  parameter int SLICES = 4;

  localparam real APB_NS = 10.0;
  localparam real RESET_NS = 30.0;      // the specified minimum length of either reset
  localparam int DONE_CYCLES = 3000;    // core cycles from mbist_en to mbist_done at most
  localparam int APB_CYCLES = 16;
  localparam int FIRST_BANK = 9;
  localparam int BANKS = 8;
  localparam int MACROS = FIRST_BANK + SLICES * BANKS;
  localparam int INJECT_BITS = $clog2(MACROS);
  localparam int RULE_BITS = 9 + $clog2(SLICES);
  localparam int RECORD_BITS = 32 * SLICES;
  // Past four slices the fail map has a register of its own, and STATUS keeps mbist_done and mbist_fail.
  localparam bit FAIL_REGISTER = SLICES > 4;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h00C;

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
  logic [11:0]  apb_addr;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [8:0]   scan_out;
  logic         mbist_en;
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
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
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

  // MACROS SEEN BY THE MONITORS
  bit counting = 1'b0;
  event report_macros;
  int macros_seen;
  int macros_passed;
  int type_count [3];                   // 64x256 trees, records of 32 bits a slice, 256x64 banks
  int slice_count [SLICES];

  function automatic void macro_seen(string path, int words, int bits, bit pass);
    int slice;
    macros_seen++;
    if (pass) begin
      macros_passed++;
    end
    if (words == 64 && bits == 256) begin
      type_count[0]++;
    end else if (words == 256 && bits == RECORD_BITS) begin
      type_count[1]++;
    end else if (words == 256 && bits == 64) begin
      type_count[2]++;
    end
    slice = -1;
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_slice") begin
        slice = int'(path[i + 7]) - int'("0");
      end
    end
    if (slice >= 0 && slice < SLICES) begin
      slice_count[slice]++;
    end
  endfunction

  // APB
  // Inputs change and outputs are read at the falling edge of pclk.
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int waited;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    @(negedge pclk);
    apb_enable = 1'b1;
    waited = 0;
    while (apb_ready !== 1'b1 && waited < APB_CYCLES) begin
      @(negedge pclk);
      waited++;
    end
    rdata = apb_rdata;
    slverr = apb_ready === 1'b1 ? apb_slverr : 1'b1;
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  // ONE RUN
  // Both resets, CTRL, then BIST until mbist_done or the cycle limit. The result must hold on
  // the pins and in STATUS.
  int failures;
  int runs;
  bit coverage_pass;
  string slices_seen;

  task automatic run_bist(input logic [8:0] ctrl, input bit count_macros, input bit start_in_reset);
    int macro;
    int cycles;
    bit expect_fail;
    bit early_fail;
    logic [31:0] expected_status;
    logic [31:0] expected_map;
    logic [31:0] data;
    logic [31:0] map;
    logic slverr;
    string problems;

    macro = int'(ctrl[INJECT_BITS-1:0]);
    expect_fail = ctrl[8] && macro < MACROS;
    expected_status = 32'h1;
    expected_map = '0;
    if (expect_fail) begin
      expected_map = 32'h1 << (macro < FIRST_BANK ? macro : FIRST_BANK + (macro - FIRST_BANK) / BANKS);
      expected_status = FAIL_REGISTER ? 32'h3 : 32'h3 | (expected_map << 2);
    end
    problems = "";

    // A run that starts in reset raises mbist_en first, as in the integration notes (section
    // Memory BIST), and keeps CTRL at its reset value. Its cycles count from the release of rst_n.
    mbist_en = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    mbist_en = start_in_reset;
    #(RESET_NS);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      problems = {problems, $sformatf(" mbist_done %b mbist_fail %b in reset", mbist_done, mbist_fail)};
    end
    counting = count_macros;
    rst_n = 1'b1;
    presetn = 1'b1;

    if (!start_in_reset) begin
      repeat (4) @(posedge pclk);
      apb_access(1'b1, ADDR_CTRL, {23'd0, ctrl}, data, slverr);
      apb_access(1'b0, ADDR_CTRL, 32'd0, data, slverr);
      if (slverr !== 1'b0 || data !== {23'd0, ctrl}) begin
        problems = {problems, $sformatf(" CTRL reads %h", data)};
      end
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
        problems = {problems, $sformatf(" mbist_done %b mbist_fail %b before mbist_en", mbist_done, mbist_fail)};
      end
      @(negedge clk);
      mbist_en = 1'b1;
    end

    cycles = 0;
    early_fail = 1'b0;
    while (mbist_done !== 1'b1 && cycles < DONE_CYCLES) begin
      @(negedge clk);
      cycles++;
      if (mbist_fail !== 1'b0 && !expect_fail) begin
        early_fail = 1'b1;
      end
    end
    repeat (8) @(negedge clk);
    counting = 1'b0;
    if (mbist_done !== 1'b1) begin
      problems = {problems, $sformatf(" mbist_done %b after %0d cycles", mbist_done, cycles)};
    end
    if (early_fail) begin
      problems = {problems, " mbist_fail rose while running"};
    end
    if (mbist_fail !== expect_fail) begin
      problems = {problems, $sformatf(" mbist_fail %b", mbist_fail)};
    end

    repeat (4) @(posedge pclk);
    apb_access(1'b0, ADDR_STATUS, 32'd0, data, slverr);
    if (slverr !== 1'b0 || data !== expected_status) begin
      problems = {problems, $sformatf(" STATUS %h, expected %h", data, expected_status)};
    end
    if (FAIL_REGISTER) begin
      apb_access(1'b0, ADDR_BIST_FAIL, 32'd0, map, slverr);
      if (slverr !== 1'b0 || map !== expected_map) begin
        problems = {problems, $sformatf(" BIST_FAIL %h, expected %h", map, expected_map)};
      end
    end

    runs++;
    if (problems != "") begin
      failures++;
    end
    $display("run %0d  %s  CTRL %h  done after %0d cycles  mbist_fail %b  STATUS %h%s  %s%s", runs,
      start_in_reset ? "from reset" : "after CTRL", ctrl, cycles, mbist_fail, data,
      FAIL_REGISTER ? $sformatf("  BIST_FAIL %h", map) : "", problems == "" ? "PASS" : "FAIL", problems);
  endtask

  // RUNS
  // A clean run from reset counts every macro's accesses. Then each macro's compare is inverted
  // in turn, and two runs select numbers that name no macro.
  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    mbist_en = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    failures = 0;
    runs = 0;

    run_bist(9'h000, 1'b1, 1'b1);
    -> report_macros;
    #1;
    slices_seen = "";
    coverage_pass = macros_seen == MACROS && macros_passed == MACROS && type_count[0] == 4 && type_count[1] == 5
      && type_count[2] == SLICES * BANKS;
    for (int slice = 0; slice < SLICES; slice++) begin
      slices_seen = {slices_seen, $sformatf(" %0d", slice_count[slice])};
      coverage_pass &= slice_count[slice] == BANKS;
    end
    $display("%0d macros seen, %0d passed: %0d of 64x256, %0d of 256x%0d, %0d of 256x64; slices%s",
      macros_seen, macros_passed, type_count[0], type_count[1], RECORD_BITS, type_count[2], slices_seen);

    for (int macro = 0; macro < MACROS; macro++) begin
      run_bist(9'h100 | 9'(macro), 1'b0, 1'b0);
    end
    run_bist(9'h100 | 9'(MACROS), 1'b0, 1'b0);
    run_bist(9'h100 | 9'((1 << INJECT_BITS) - 1), 1'b0, 1'b0);

    $display("%0d runs, %0d failed, macro coverage %s", runs, failures, coverage_pass ? "PASS" : "FAIL");
    if (failures == 0 && coverage_pass) begin
      $display("BIST PASS");
    end else begin
      $error("%0d runs failed, macro coverage %s", failures, coverage_pass ? "passed" : "failed");
      $display("BIST FAIL");
    end
    $finish;
  end

endmodule
