// Control block of the top: resets, APB registers, table and counter crossings, and BIST.
module pcl_control
  import pcl_pkg::*;
#(
  /* verilator lint_off VARHIDDEN */
  parameter int SLICES = pcl_pkg::SLICES,
  /* verilator lint_on VARHIDDEN */
  localparam int TARGET_W = target_width(SLICES),
  localparam int INJECT_W = inject_width(SLICES),
  localparam int UNITS = fail_units(SLICES)
) (
  input  logic                    clk,
  input  logic                    pclk,
  input  logic                    rst_n,
  input  logic                    presetn,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic                    mbist_en,

  // APB
  input  logic [11:0]             apb_addr,
  input  logic                    apb_sel,
  input  logic                    apb_enable,
  input  logic                    apb_write,
  input  logic [31:0]             apb_wdata,
  output logic [31:0]             apb_rdata,
  output logic                    apb_ready,
  output logic                    apb_slverr,

  output logic                    core_rst_n,

  // TABLE COMMAND
  output logic                    tbl_valid,
  output logic                    tbl_write,
  output logic [TARGET_W-1:0]     tbl_target,
  output logic [7:0]              tbl_addr,
  output logic [255:0]            tbl_wdata,
  input  logic                    tbl_ack,
  input  logic [255:0]            tbl_rdata,

  // EVENTS
  input  logic                    evt_lookup,
  input  logic                    evt_hit_beat,
  input  logic                    evt_nomatch,
  input  logic                    evt_intake_stall,
  input  logic                    evt_credit_stall,
  input  logic [SLICES-1:0]       evt_extra,

  output logic                    bist_run,

  // TREE MACRO BIST
  output logic                    tree_bist_active,
  output logic                    tree_bist_ce,
  output logic                    tree_bist_we,
  output logic                    tree_bist_data,
  output logic                    tree_bist_check,
  output logic                    tree_bist_expect,
  output logic [5:0]              tree_bist_addr,
  output logic [3:0]              tree_bist_inject,
  input  logic [3:0]              tree_bist_fail,

  // RECORD MACRO BIST
  output logic                    record_bist_active,
  output logic                    record_bist_ce,
  output logic                    record_bist_we,
  output logic                    record_bist_data,
  output logic                    record_bist_check,
  output logic                    record_bist_expect,
  output logic [7:0]              record_bist_addr,
  output logic [4:0]              record_bist_inject,
  input  logic [4:0]              record_bist_fail,

  // SLICE BIST
  output logic [SLICES*BANKS-1:0] slice_bist_inject,
  input  logic [SLICES-1:0]       slice_bist_done,
  input  logic [SLICES-1:0]       slice_bist_fail,

  output logic                    mbist_done,
  output logic                    mbist_fail
);

  logic pclk_rst_n;
  logic pclk_presetn;
  logic pclk_crossing_rst_n;
  logic clk_crossing_rst_n_q;
  logic pclk_rst_n_q;
  logic pclk_presetn_q;
  logic pclk_crossing_rst_n_q;

  logic                table_start;
  logic                table_write;
  logic [TARGET_W-1:0] table_target;
  logic [7:0]          table_addr;
  logic [7:0][31:0]    table_data;
  logic                table_done;

  logic             snap_start;
  logic             snap_done;
  logic [5:0][31:0] snapshot;

  logic [INJECT_W-1:0] inject_macro;
  logic                inject_en;
  logic [UNITS+1:0]    status;

  // RESETS
  pcl_resets u_resets (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .test_mode(test_mode),
    .clk_rst_n(core_rst_n),
    .pclk_rst_n(pclk_rst_n),
    .pclk_presetn(pclk_presetn),
    .pclk_crossing_rst_n(pclk_crossing_rst_n),
    .clk_crossing_rst_n_q(clk_crossing_rst_n_q),
    .pclk_rst_n_q(pclk_rst_n_q),
    .pclk_presetn_q(pclk_presetn_q),
    .pclk_crossing_rst_n_q(pclk_crossing_rst_n_q)
  );

  // APB REGISTERS
  pcl_apb #(
    .SLICES(SLICES)
  ) u_apb (
    .pclk(pclk),
    .rst_n(pclk_presetn),
    .core_rst_n(pclk_rst_n),
    .rst_n_q(pclk_presetn_q),
    .core_rst_n_q(pclk_rst_n_q),
    .scan_en(scan_en),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .table_start(table_start),
    .table_write(table_write),
    .table_target(table_target),
    .table_addr(table_addr),
    .table_data(table_data),
    .table_done(table_done),
    .table_read_data(tbl_wdata),
    .snap_start(snap_start),
    .snap_done(snap_done),
    .snapshot(snapshot),
    .inject_macro(inject_macro),
    .inject_en(inject_en),
    .status(status)
  );

  // TABLE CROSSING
  pcl_table_cdc #(
    .SLICES(SLICES)
  ) u_table_cdc (
    .clk(clk),
    .pclk(pclk),
    .core_rst_n(core_rst_n),
    .core_crossing_rst_n_q(clk_crossing_rst_n_q),
    .apb_crossing_rst_n_q(pclk_crossing_rst_n_q),
    .scan_en(scan_en),
    .start(table_start),
    .command_write(table_write),
    .command_target(table_target),
    .command_addr(table_addr),
    .command_data(table_data),
    .done(table_done),
    .tbl_valid(tbl_valid),
    .tbl_write(tbl_write),
    .tbl_target(tbl_target),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata)
  );

  // COUNTERS
  pcl_counters #(
    .SLICES(SLICES)
  ) u_counters (
    .clk(clk),
    .pclk(pclk),
    .rst_n(core_rst_n),
    .core_crossing_rst_n_q(clk_crossing_rst_n_q),
    .apb_crossing_rst_n(pclk_crossing_rst_n),
    .apb_crossing_rst_n_q(pclk_crossing_rst_n_q),
    .scan_en(scan_en),
    .evt_lookup(evt_lookup),
    .evt_hit_beat(evt_hit_beat),
    .evt_nomatch(evt_nomatch),
    .evt_extra(evt_extra),
    .evt_intake_stall(evt_intake_stall),
    .evt_credit_stall(evt_credit_stall),
    .snap_start(snap_start),
    .snap_done(snap_done),
    .snapshot(snapshot)
  );

  // BIST
  pcl_top_bist #(
    .SLICES(SLICES)
  ) u_bist (
    .clk(clk),
    .pclk(pclk),
    .rst_n(core_rst_n),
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

endmodule
