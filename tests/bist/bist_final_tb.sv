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
  localparam int LATE_CYCLES = 8;       // core cycles from the last read to mbist_done at most
  localparam int FIRST_BANK = 9;
  localparam int BANKS = 8;
  localparam int MACROS = FIRST_BANK + SLICES * BANKS;
  localparam int UNITS = FIRST_BANK + SLICES;
  localparam int FIRST_RECORD = 4;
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

  // MACRO NUMBER
  // The number that the inject field of CTRL gives the macro, from the instance path of its model. The
  // generate names survive in the final netlists, where the hierarchy below a slice or the top is joined
  // into escaped names.
  function automatic int path_index(string path, string name);
    int index;
    path_index = -1;
    for (int i = 0; i + name.len() < path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        index = 0;
        for (int j = i + name.len(); j < path.len() && path[j] >= "0" && path[j] <= "9"; j++) begin
          index = 10 * index + int'(path[j]) - int'("0");
        end
        path_index = index;
      end
    end
  endfunction

  function automatic int macro_number(string path, int words, int bits);
    int field;
    int slice;
    int bank;
    field = path_index(path, "g_field[");
    slice = path_index(path, "u_slice");
    bank = path_index(path, "g_bank[");
    macro_number = -1;
    if (words == 64 && bits == 256 && field >= 0) begin
      macro_number = field;
    end else if (words == 256 && bits == RECORD_BITS && field >= 0) begin
      macro_number = FIRST_RECORD + field;
    end else if (words == 256 && bits == 64 && slice >= 0 && bank >= 0) begin
      macro_number = FIRST_BANK + slice * BANKS + bank;
    end
  endfunction

  // LATE FAULT
  // The monitor of the macro that late_fault names inverts one bit of the last read of March C-.
  int late_fault = -1;
  int late_faults_applied;

  // RESULTS AFTER DONE
  // Sampled at the falling edge of clk. From the edge at which mbist_done rises until the next reset,
  // mbist_fail and the fail map must keep the values that they had before that edge. On the RTL the
  // registers of the top's BIST block are checked too. The final netlists keep no register names, so
  // there the check is made at the pins, and the fail map is seen through STATUS only.
  int result_changes;
  logic done_pin_before;
  logic fail_pin_before;
`ifdef PCL_RTL_HIERARCHY
  logic fail_register_before;
  logic [UNITS-1:0] map_register_before;
`endif

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if (mbist_done === 1'b1 && mbist_fail !== fail_pin_before) begin
        result_changes++;
        $display("%0.3f ns: mbist_fail %b to %b with mbist_done %b to 1", $realtime, fail_pin_before, mbist_fail,
          done_pin_before);
      end
`ifdef PCL_RTL_HIERARCHY
      if (dut.u_control.u_bist.mbist_done === 1'b1 && (dut.u_control.u_bist.mbist_fail !== fail_register_before
          || dut.u_control.u_bist.unit_fail !== map_register_before)) begin
        result_changes++;
        $display("%0.3f ns: register mbist_fail %b to %b, unit_fail %h to %h with mbist_done set", $realtime,
          fail_register_before, dut.u_control.u_bist.mbist_fail, map_register_before,
          dut.u_control.u_bist.unit_fail);
      end
`endif
    end
    done_pin_before = mbist_done;
    fail_pin_before = mbist_fail;
`ifdef PCL_RTL_HIERARCHY
    fail_register_before = dut.u_control.u_bist.mbist_fail;
    map_register_before = dut.u_control.u_bist.unit_fail;
`endif
  end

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

  // STATUS POLLING
  // STATUS, and on a part with a fail register BIST_FAIL after it, are read back to back, with the
  // setup phase of each read at the edge that completes the one before, until four reads have shown
  // mbist_done. Every read of STATUS that shows mbist_done must show the final result, and so must the
  // BIST_FAIL read that follows it. Each read takes at least three pclk cycles, so the limit on reads
  // outlasts a run that never ends.
  localparam int DONE_POLLS = 4;
  localparam int POLL_LIMIT = int'(DONE_CYCLES * CORE_NS / APB_NS);
  int polls;
  int polls_done;
  string poll_problems;

  task automatic apb_read_next(input logic [11:0] addr, output logic [31:0] rdata, output logic slverr);
    int waited;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = addr;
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
  endtask

  task automatic poll_status(input logic [31:0] expected_status, input logic [31:0] expected_map);
    logic [31:0] data;
    logic [31:0] map;
    logic slverr;
    polls = 0;
    polls_done = 0;
    poll_problems = "";
    @(negedge pclk);
    while (polls_done < DONE_POLLS && polls < POLL_LIMIT) begin
      apb_read_next(ADDR_STATUS, data, slverr);
      polls++;
      if (slverr !== 1'b0) begin
        poll_problems = {poll_problems, " STATUS read refused"};
      end else if (data[0] === 1'b1) begin
        polls_done++;
        if (data !== expected_status) begin
          poll_problems = {poll_problems, $sformatf(" polled STATUS %h", data)};
        end
      end
      if (FAIL_REGISTER && data[0] === 1'b1) begin
        apb_read_next(ADDR_BIST_FAIL, map, slverr);
        if (slverr !== 1'b0 || map !== expected_map) begin
          poll_problems = {poll_problems, $sformatf(" polled BIST_FAIL %h after done", map)};
        end
      end
    end
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  // ONE RUN
  // Both resets, CTRL, then BIST until mbist_done or the cycle limit. The result must hold on
  // the pins and in STATUS. A run with a late fault polls STATUS from mbist_en to the end.
  int failures;
  int runs;
  bit coverage_pass;
  string slices_seen;

  task automatic run_bist(input logic [8:0] ctrl, input bit count_macros, input bit start_in_reset,
                         input int fault = -1);
    int macro;
    int cycles;
    int fail_cycle;                     // first cycle with mbist_fail set
    bit expect_fail;
    bit early_fail;
    logic [31:0] expected_status;
    logic [31:0] expected_map;
    logic [31:0] data;
    logic [31:0] map;
    logic slverr;
    string problems;

    macro = fault >= 0 ? fault : int'(ctrl[INJECT_BITS-1:0]);
    expect_fail = (ctrl[8] || fault >= 0) && macro < MACROS;
    expected_status = 32'h1;
    expected_map = '0;
    if (expect_fail) begin
      expected_map = 32'h1 << (macro < FIRST_BANK ? macro : FIRST_BANK + (macro - FIRST_BANK) / BANKS);
      expected_status = FAIL_REGISTER ? 32'h3 : 32'h3 | (expected_map << 2);
    end
    problems = "";
    late_fault = fault;
    late_faults_applied = 0;
    result_changes = 0;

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

    if (fault >= 0) begin
      fork
        poll_status(expected_status, expected_map);
      join_none
    end

    cycles = 0;
    fail_cycle = -1;
    early_fail = 1'b0;
    while (mbist_done !== 1'b1 && cycles < DONE_CYCLES) begin
      @(negedge clk);
      cycles++;
      if (mbist_fail !== 1'b0 && !expect_fail) begin
        early_fail = 1'b1;
      end
      if (mbist_fail === 1'b1 && fail_cycle < 0) begin
        fail_cycle = cycles;
      end
    end
    repeat (8) @(negedge clk);
    counting = 1'b0;
    wait fork;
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

    // The late fault must be applied once and be polled. Only the drain of the controllers and the
    // result registers lie between the last read and mbist_done, which is fewer than LATE_CYCLES.
    if (fault >= 0) begin
      if (late_faults_applied != 1) begin
        problems = {problems, $sformatf(" late fault applied %0d times", late_faults_applied)};
      end
      if (fail_cycle >= 0 && cycles - fail_cycle > LATE_CYCLES) begin
        problems = {problems, $sformatf(" mbist_fail rose %0d cycles before mbist_done", cycles - fail_cycle)};
      end
      if (polls_done < DONE_POLLS || polls_done == polls) begin
        problems = {problems, $sformatf(" %0d of %0d polls showed mbist_done", polls_done, polls)};
      end
      problems = {problems, poll_problems};
    end
    if (result_changes != 0) begin
      problems = {problems, $sformatf(" result changed %0d times after mbist_done", result_changes)};
    end
    late_fault = -1;

    runs++;
    if (problems != "") begin
      failures++;
    end
    if (fault >= 0) begin
      $display("run %0d  late fault in macro %0d  CTRL %h  done after %0d cycles  mbist_fail %b from cycle %0d%s",
        runs, fault, ctrl, cycles, mbist_fail, fail_cycle, $sformatf("  STATUS %h%s  polls %0d, %0d with done  %s%s",
        data, FAIL_REGISTER ? $sformatf("  BIST_FAIL %h", map) : "", polls, polls_done,
        problems == "" ? "PASS" : "FAIL", problems));
    end else begin
      $display("run %0d  %s  CTRL %h  done after %0d cycles  mbist_fail %b  STATUS %h%s  %s%s", runs,
        start_in_reset ? "from reset" : "after CTRL", ctrl, cycles, mbist_fail, data,
        FAIL_REGISTER ? $sformatf("  BIST_FAIL %h", map) : "", problems == "" ? "PASS" : "FAIL", problems);
    end
  endtask

  // RUNS
  // A clean run from reset counts every macro's accesses. Then each macro's compare is inverted
  // in turn, and two runs select numbers that name no macro. Last come two faults that only the last
  // read finds, in the last bank of the last slice and in the protocol field's record, whose controllers
  // end last.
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
    run_bist(9'h000, 1'b0, 1'b0, MACROS - 1);
    run_bist(9'h000, 1'b0, 1'b0, FIRST_BANK - 1);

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
