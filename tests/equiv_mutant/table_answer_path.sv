// Table command path of the top from the APB slave to the slices' table ports.
module table_answer_path
  import pcl_pkg::*;
#(
  localparam int ENTRY_W = POSITIONS + CHUNK_ADDR_W
) (
  input  logic                                       clk,
  input  logic                                       pclk_wait,
  input  logic                                       rst_n,
  input  logic                                       presetn,
  input  logic                                       test_mode,
  input  logic                                       scan_en,

  // APB
  input  logic [11:0]                                apb_addr,
  input  logic                                       apb_sel,
  input  logic                                       apb_enable,
  input  logic                                       apb_write,
  input  logic [31:0]                                apb_wdata,
  output logic [31:0]                                apb_rdata,
  output logic                                       apb_ready,
  output logic                                       apb_slverr,
  output logic                                       snap_start,
  input  logic                                       snap_done,
  input  logic [5:0][31:0]                           snapshot,
  output logic [5:0]                                 inject_macro,
  output logic                                       inject_en,
  input  logic [14:0]                                status,

  // KEYS
  input  logic                                       key_valid,
  output logic                                       key_ready,
  input  logic [KEY_W-1:0]                           key_data,
  input  logic [TAG_W-1:0]                           key_tag,
  output logic [KEY_W-1:0]                           key,
  output logic [TAG_W-1:0]                           tag_copy,
  output logic [5:0]                                 key_stages,
  input  logic [SLICES-1:0]                          dsp_credit,
  input  logic                                       tag_room,
  input  logic                                       bist_run,
  output logic [2:0]                                 events,

  // TABLES
  output logic                                       tbl_valid,
  output logic                                       tbl_write,
  output logic [5:0]                                 tbl_target,
  output logic [7:0]                                 tbl_addr,
  output logic [RANGE_FIELDS-1:0]                    select_tree,
  output logic [RANGE_FIELDS-1:0]                    select_root,
  output logic [FIELDS-1:0]                          select_record,
  output logic [5:0]                                 table_stages,
  input  logic [RANGE_FIELDS-1:0][31:0]              root_rdata,
  input  logic [RANGE_FIELDS-1:0][TREE_BITS-1:0]     tree_rdata,
  input  logic [FIELDS-1:0][RECORD_BITS-1:0]         record_rdata,

  // SLICES
  input  logic [FIELDS-1:0][SLICES-1:0][ENTRY_W-1:0] record,
  output logic                                       dsp_valid,
  output logic [SLICES-1:0][POSITIONS-1:0]           dsp_pos,
  output logic [SLICES-1:0][FIELDS*POSITIONS-1:0]    dsp_summary,
  output logic [SLICES-1:0][FIELDS*CHUNK_ADDR_W-1:0] dsp_pointer,
  output logic [SLICES-1:0]                          tw_valid,
  output logic                                       tw_write,
  output logic [2:0]                                 tw_bank,
  output logic [BANK_ADDR_W-1:0]                     tw_addr,
  output logic [CHUNK_W-1:0]                         tw_wdata,
  input  logic                                       slices_follow_entries,
  input  logic [SLICES-1:0]                          slice_answer,
  input  logic [SLICES-1:0][CHUNK_W-1:0]             tw_rdata
);

  logic                   pclk;
  logic [3:0]             pclk_count;
  logic                   pclk_tick;
  logic                   table_start_apb;
  logic                   table_write_apb;
  logic [5:0]             table_target_apb;
  logic [7:0]             table_addr_apb;
  logic [7:0][31:0]       table_data_apb;
  logic                   table_done;
  logic                   core_rst_n;
  logic                   pclk_rst_n;
  logic                   pclk_presetn;
  logic                   clk_crossing_rst_n_q;
  logic                   pclk_rst_n_q;
  logic                   pclk_presetn_q;
  logic                   pclk_crossing_rst_n_q;
  logic [STAGE_BITS-1:0]  tbl_wdata;
  logic                   tbl_ack;
  logic [STAGE_BITS-1:0]  tbl_rdata;
  logic                   table_start;
  logic                   table_busy;
  logic                   table_stage0;
  logic                   table_stage2;
  logic                   table_stage3;
  logic                   table_stage5;
  logic                   table_stage7;
  logic                   table_stage8;
  logic                   key_stage0;
  logic                   key_stage1;
  logic                   key_stage3;
  logic                   key_stage5;
  logic                   key_stage7;
  logic                   key_stage8;
  logic                   evt_lookup;
  logic                   evt_intake_stall;
  logic                   evt_credit_stall;
  logic [SLICES-1:0]      select_bank;
  logic [SLICES-1:0]      tw_ack;
  logic [SLICES-1:0]      entry_open;
  logic                   bank_ack;
  logic [CHUNK_W-1:0]     bank_rdata;

  // APB CLOCK
  // pclk ticks at most once in twelve core cycles, in any phase, since pclk_wait can hold it back.
  // At 10 ns against 0.769 ns the gap is thirteen cycles, which twelve covers.
  always_ff @(posedge clk) begin
    if (!pclk_wait) begin
      pclk_count <= (pclk_count >= 4'd11) ? 4'd0 : pclk_count + 4'd1;
    end
  end

  assign pclk_tick = (pclk_count == 4'd11) && !pclk_wait;

  pcl_clock_gate u_pclk_gate (
    .clk(clk),
    .enable(pclk_tick),
    .test_enable(1'b0),
    .gclk(pclk)
  );

  // RESETS
  // The direct copy of either reset in the APB domain serves the counters alone, which are not here.
  /* verilator lint_off PINCONNECTEMPTY */
  pcl_resets u_resets (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .test_mode(test_mode),
    .clk_rst_n(core_rst_n),
    .pclk_rst_n(pclk_rst_n),
    .pclk_presetn(pclk_presetn),
    .pclk_crossing_rst_n(),
    .clk_crossing_rst_n_q(clk_crossing_rst_n_q),
    .pclk_rst_n_q(pclk_rst_n_q),
    .pclk_presetn_q(pclk_presetn_q),
    .pclk_crossing_rst_n_q(pclk_crossing_rst_n_q)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // APB SLAVE
  pcl_apb u_apb (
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
    .table_start(table_start_apb),
    .table_write(table_write_apb),
    .table_target(table_target_apb),
    .table_addr(table_addr_apb),
    .table_data(table_data_apb),
    .table_done(table_done),
    .table_read_data(tbl_wdata),
    .snap_start(snap_start),
    .snap_done(snap_done),
    .snapshot(snapshot),
    .inject_macro(inject_macro),
    .inject_en(inject_en),
    .status(status)
  );

  // CROSSING
  pcl_table_cdc u_table_cdc (
    .clk(clk),
    .pclk(pclk),
    .core_rst_n(core_rst_n),
    .core_crossing_rst_n_q(clk_crossing_rst_n_q),
    .apb_crossing_rst_n_q(pclk_crossing_rst_n_q),
    .scan_en(scan_en),
    .start(table_start_apb),
    .command_write(table_write_apb),
    .command_target(table_target_apb),
    .command_addr(table_addr_apb),
    .command_data(table_data_apb),
    .done(table_done),
    .tbl_valid(tbl_valid),
    .tbl_write(tbl_write),
    .tbl_target(tbl_target),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata)
  );

  // INTAKE
  pcl_intake u_intake (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_data(key_data),
    .key_tag(key_tag),
    .key(key),
    .tag_copy(tag_copy),
    .key_stage0(key_stage0),
    .key_stage1(key_stage1),
    .key_stage3(key_stage3),
    .key_stage5(key_stage5),
    .key_stage7(key_stage7),
    .key_stage8(key_stage8),
    .table_stage0(table_stage0),
    .table_stage2(table_stage2),
    .table_stage3(table_stage3),
    .table_stage5(table_stage5),
    .table_stage7(table_stage7),
    .table_stage8(table_stage8),
    .dsp_credit(dsp_credit),
    .tag_room(tag_room),
    .bist_run(bist_run),
    .tbl_valid(tbl_valid),
    .tbl_target(tbl_target),
    .table_busy(table_busy),
    .table_start(table_start),
    .evt_lookup(evt_lookup),
    .evt_intake_stall(evt_intake_stall),
    .evt_credit_stall(evt_credit_stall)
  );

  assign key_stages = {key_stage8, key_stage7, key_stage5, key_stage3, key_stage1, key_stage0};
  assign table_stages = {table_stage8, table_stage7, table_stage5, table_stage3, table_stage2, table_stage0};
  assign events = {evt_credit_stall, evt_intake_stall, evt_lookup};

  // TABLE ENTRY
  pcl_table_entry u_table_entry (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tbl_write(tbl_write),
    .tbl_target(tbl_target),
    .tbl_addr(tbl_addr[5:2]),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .select_tree(select_tree),
    .select_root(select_root),
    .select_record(select_record),
    .select_bank(select_bank),
    .table_start(table_start),
    .table_stage0(table_stage0),
    .table_stage2(table_stage2),
    .table_stage5(table_stage5),
    .table_stage8(table_stage8),
    .table_busy(table_busy),
    .root_rdata(root_rdata),
    .tree_rdata(tree_rdata),
    .record_rdata(record_rdata),
    .bank_ack(bank_ack),
    .bank_rdata(bank_rdata)
  );

  // DISPATCH
  pcl_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .record(record),
    .key_stage8(key_stage8),
    .dsp_valid(dsp_valid),
    .dsp_pos(dsp_pos),
    .dsp_summary(dsp_summary),
    .dsp_pointer(dsp_pointer),
    .table_stage8(table_stage8),
    .select_bank(select_bank),
    .tbl_bank(tbl_target[2:0]),
    .tbl_addr(tbl_addr),
    .tbl_write(tbl_write),
    .tbl_wdata(tbl_wdata[CHUNK_W-1:0]),
    .tw_valid(tw_valid),
    .tw_write(tw_write),
    .tw_bank(tw_bank),
    .tw_addr(tw_addr),
    .tw_wdata(tw_wdata),
    .tw_ack(tw_ack),
    .tw_rdata(tw_rdata),
    .bank_ack(bank_ack),
    .bank_rdata(bank_rdata)
  );

  // SLICE TABLE PORTS
  // A slice pulses tw_ack once for each table entry that it was sent, at any later edge, and holds it low
  // in reset, which drops the entry. With slices_follow_entries at 0 the acks come at any time.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        entry_open[slice] <= 1'b0;
      end else if (tw_valid[slice]) begin
        entry_open[slice] <= 1'b1;
      end else if (tw_ack[slice]) begin
        entry_open[slice] <= 1'b0;
      end
    end

    assign tw_ack[slice] = core_rst_n && slice_answer[slice] && (entry_open[slice] || !slices_follow_entries);
  end

endmodule
