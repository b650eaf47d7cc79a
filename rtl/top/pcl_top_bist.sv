// Memory BIST of the top macros and the collection of every BIST result.
module pcl_top_bist
  import pcl_pkg::*;
#(
  /* verilator lint_off VARHIDDEN */
  parameter int SLICES = pcl_pkg::SLICES,
  /* verilator lint_on VARHIDDEN */
  localparam int INJECT_W = inject_width(SLICES),
  localparam int UNITS = fail_units(SLICES)
) (
  input  logic                    clk,
  input  logic                    pclk,
  input  logic                    rst_n,          // rst_n in the core domain
  input  logic                    mbist_en,

  // SELF-TEST CONTROL FROM APB
  input  logic [INJECT_W-1:0]     inject_macro,
  input  logic                    inject_en,

  output logic                    bist_run,

  // TREE MACROS
  output logic                    tree_bist_active,
  output logic                    tree_bist_ce,
  output logic                    tree_bist_we,
  output logic [5:0]              tree_bist_addr,
  output logic                    tree_bist_data,
  output logic                    tree_bist_check,
  output logic                    tree_bist_expect,
  output logic [3:0]              tree_bist_inject,
  input  logic [3:0]              tree_bist_fail,

  // RECORD MACROS
  output logic                    record_bist_active,
  output logic                    record_bist_ce,
  output logic                    record_bist_we,
  output logic [7:0]              record_bist_addr,
  output logic                    record_bist_data,
  output logic                    record_bist_check,
  output logic                    record_bist_expect,
  output logic [4:0]              record_bist_inject,
  input  logic [4:0]              record_bist_fail,

  // SLICES
  output logic [SLICES*BANKS-1:0] slice_bist_inject,
  input  logic [SLICES-1:0]       slice_bist_done,
  input  logic [SLICES-1:0]       slice_bist_fail,

  // RESULTS
  output logic                    mbist_done,
  output logic                    mbist_fail,
  output logic [UNITS+1:0]        status          // APB domain
);

  logic [INJECT_W-1:0] macro_sync;
  logic                inject_sync;
  logic                tree_done;
  logic                record_done;
  logic [UNITS-1:0]    unit_fail;
  logic                units_done;   // every controller has ended
  logic                all_done;     // units_done, one edge later

  // ENABLE
  // The level synchronisers have no clear, since their outputs follow the reset state of their sources.
  pcl_sync u_enable_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(mbist_en),
    .q(bist_run)
  );

  // INJECT DECODE
  // The bits cross as a group because CTRL is set before BIST starts.
  // A later change can show a mix of old and new bits for one cycle.
  pcl_sync #(
    .WIDTH(INJECT_W + 1)
  ) u_inject_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d({inject_en, inject_macro}),
    .q({inject_sync, macro_sync})
  );

  always_ff @(posedge clk) begin
    for (int field = 0; field < RANGE_FIELDS; field++) begin
      tree_bist_inject[field] <= inject_sync && (macro_sync == INJECT_W'(MACRO_TREE + field));
    end
    for (int field = 0; field < FIELDS; field++) begin
      record_bist_inject[field] <= inject_sync && (macro_sync == INJECT_W'(MACRO_RECORD + field));
    end
    for (int bank = 0; bank < SLICES * BANKS; bank++) begin
      slice_bist_inject[bank] <= inject_sync && (macro_sync == INJECT_W'(MACRO_BANK + bank));
    end
  end

  // CONTROLLERS
  pcl_mbist #(
    .WORDS(64)
  ) u_tree_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_run),
    .active(tree_bist_active),
    .ce(tree_bist_ce),
    .we(tree_bist_we),
    .addr(tree_bist_addr),
    .data(tree_bist_data),
    .check(tree_bist_check),
    .expected(tree_bist_expect),
    .done(tree_done)
  );

  pcl_mbist #(
    .WORDS(256)
  ) u_record_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_run),
    .active(record_bist_active),
    .ce(record_bist_ce),
    .we(record_bist_we),
    .addr(record_bist_addr),
    .data(record_bist_data),
    .check(record_bist_check),
    .expected(record_bist_expect),
    .done(record_done)
  );

  assign units_done = tree_done && record_done && (&slice_bist_done);

  // RESULTS
  // Registered so that the status synchroniser samples flops only. The units set their fail bits no later
  // than their done, so the fail bit and the fail map are final one clk edge before mbist_done rises: a
  // pclk edge that takes done from its synchroniser takes the final fail bit and map from theirs. Done
  // still falls at the second edge of a core reset, with the fail bits.
  always_ff @(posedge clk) begin
    unit_fail <= {slice_bist_fail, record_bist_fail, tree_bist_fail};
    all_done <= units_done;
    mbist_done <= all_done && units_done;
    mbist_fail <= (|tree_bist_fail) || (|record_bist_fail) || (|slice_bist_fail);
  end

  pcl_sync #(
    .WIDTH(UNITS + 2)
  ) u_status_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d({unit_fail, mbist_fail, mbist_done}),
    .q(status)
  );

endmodule
