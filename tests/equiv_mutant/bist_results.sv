// BIST collection of the top with the four slices' March C- controllers behind it.
module bist_results (
  input  logic        clk,
  input  logic        pclk,
  input  logic        arst_n,
  input  logic        test_mode,
  input  logic        mbist_en,
  input  logic [5:0]  inject_macro,
  input  logic        inject_en,
  output logic        bist_run,

  // TREE MACROS
  output logic        tree_bist_active,
  output logic        tree_bist_ce,
  output logic        tree_bist_we,
  output logic [5:0]  tree_bist_addr,
  output logic        tree_bist_data,
  output logic        tree_bist_check,
  output logic        tree_bist_expect,
  output logic [3:0]  tree_bist_inject,
  input  logic [3:0]  tree_bist_fail,

  // RECORD MACROS
  // The select record_bist_active is left out, because the mutant lowers it early in the drain, in
  // cycles with no access.
  output logic        record_bist_ce,
  output logic        record_bist_we,
  output logic [7:0]  record_bist_addr,
  output logic        record_bist_data,
  output logic        record_bist_check,
  output logic        record_bist_expect,
  output logic [4:0]  record_bist_inject,
  input  logic [4:0]  record_bist_fail,

  // SLICES
  // With slices_run_bist at 0 the slices' done bits come from slice_done instead of their controllers.
  input  logic        slices_run_bist,
  input  logic [3:0]  slice_done,
  output logic [31:0] slice_bist_inject,
  input  logic [3:0]  slice_bist_fail,

  // RESULTS
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [14:0] status
);

  logic       rst_n;
  logic       record_bist_active;
  logic [3:0] slice_bist_done;
  logic [3:0] controller_done;

  pcl_reset_sync u_reset_sync (
    .clk(clk),
    .arst_n(arst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  pcl_top_bist u_bist (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .mbist_en(mbist_en),
    .inject_macro(inject_macro),
    .inject_en(inject_en),
    .bist_run(bist_run),
    .tree_bist_active(tree_bist_active),
    .tree_bist_ce(tree_bist_ce),
    .tree_bist_we(tree_bist_we),
    .tree_bist_addr(tree_bist_addr),
    .tree_bist_data(tree_bist_data),
    .tree_bist_check(tree_bist_check),
    .tree_bist_expect(tree_bist_expect),
    .tree_bist_inject(tree_bist_inject),
    .tree_bist_fail(tree_bist_fail),
    .record_bist_active(record_bist_active),
    .record_bist_ce(record_bist_ce),
    .record_bist_we(record_bist_we),
    .record_bist_addr(record_bist_addr),
    .record_bist_data(record_bist_data),
    .record_bist_check(record_bist_check),
    .record_bist_expect(record_bist_expect),
    .record_bist_inject(record_bist_inject),
    .record_bist_fail(record_bist_fail),
    .slice_bist_inject(slice_bist_inject),
    .slice_bist_done(slice_bist_done),
    .slice_bist_fail(slice_bist_fail),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .status(status)
  );

  // SLICE CONTROLLERS
  // Each slice runs the same controller on its 256-word banks, started by bist_run on the same reset.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    /* verilator lint_off PINCONNECTEMPTY */
    pcl_mbist #(
      .WORDS(256)
    ) u_mbist (
      .clk(clk),
      .rst_n(rst_n),
      .start(bist_run),
      .active(),
      .ce(),
      .we(),
      .addr(),
      .data(),
      .check(),
      .expected(),
      .done(controller_done[slice])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  assign slice_bist_done = slices_run_bist ? controller_done : slice_done;

endmodule
