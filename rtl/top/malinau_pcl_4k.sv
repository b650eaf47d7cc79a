// Top of the 4K classifier: field search, record read, dispatch, merge and eight rule slices.
module malinau_pcl_4k
  import pcl_pkg::*;
#(
  /* verilator lint_off VARHIDDEN */
  localparam int SLICES = 8,
  /* verilator lint_on VARHIDDEN */
  localparam int MATCH_W = match_rule_width(SLICES)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    pclk,
  input  logic                    presetn,

  // KEY LINK
  input  logic                    key_valid,
  output logic                    key_ready,
  input  logic [KEY_W-1:0]        key_data,
  input  logic [TAG_W-1:0]        key_tag,

  // MATCH STREAM
  output logic                    match_valid,
  input  logic                    match_ready,
  output logic [TAG_W-1:0]        match_tag,
  output logic [MATCH_W-1:0]      match_rule,
  output logic                    match_hit,
  output logic                    match_last,

  // APB
  input  logic [11:0]             apb_addr,
  input  logic                    apb_sel,
  input  logic                    apb_enable,
  input  logic                    apb_write,
  input  logic [31:0]             apb_wdata,
  output logic [31:0]             apb_rdata,
  output logic                    apb_ready,
  output logic                    apb_slverr,

  // TEST
  input  logic                    test_mode,
  input  logic                    scan_en,
  // Chains 0 to 7 begin with the chains of two slices, and the rest is stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]              scan_out,
  input  logic                    mbist_en,
  output logic                    mbist_done,
  output logic                    mbist_fail
);

  localparam int ENTRY_W = POSITIONS + CHUNK_ADDR_W;
  localparam int TARGET_W = target_width(SLICES);
  localparam int RECORD_W = record_width(SLICES);

  logic                                       core_rst_n;
  logic                                       bist_run;

  // TABLE COMMAND
  logic                                       tbl_valid;
  logic                                       tbl_write;
  logic [TARGET_W-1:0]                        tbl_target;
  logic [7:0]                                 tbl_addr;
  logic [STAGE_BITS-1:0]                      tbl_wdata;
  logic                                       tbl_ack;
  logic [STAGE_BITS-1:0]                      tbl_rdata;
  logic [RANGE_FIELDS-1:0]                    select_tree;
  logic [RANGE_FIELDS-1:0]                    select_root;
  logic [FIELDS-1:0]                          select_record;
  logic [SLICES-1:0]                          select_bank;
  logic                                       table_start;
  logic                                       table_busy;
  logic [RANGE_FIELDS-1:0][31:0]              root_rdata;
  logic [RANGE_FIELDS-1:0][TREE_BITS-1:0]     tree_rdata;
  logic [FIELDS-1:0][RECORD_W-1:0]            record_rdata;
  logic                                       bank_ack;
  logic [CHUNK_W-1:0]                         bank_rdata;

  // PIPELINE
  logic [KEY_W-1:0]                           key;
  logic [TAG_W-1:0]                           tag;
  logic                                       key_stage0;
  logic                                       key_stage1;
  logic                                       key_stage3;
  logic                                       key_stage5;
  logic                                       key_stage7;
  logic                                       key_stage8;
  logic                                       table_stage0;
  logic                                       table_stage2;
  logic                                       table_stage3;
  logic                                       table_stage5;
  logic                                       table_stage7;
  logic                                       table_stage8;
  logic                                       tag_room;
  logic [TAG_W-1:0]                           tag_head;
  logic                                       tag_pop;
  logic [RANGE_FIELDS-1:0][7:0]               interval;
  logic [PROTO_W-1:0]                         proto_aligned;
  logic [FIELDS-1:0][SLICES-1:0][ENTRY_W-1:0] record;

  // SLICE PORTS
  logic                                       dsp_valid;
  logic [SLICES-1:0][POSITIONS-1:0]           dsp_pos;
  logic [SLICES-1:0][FIELDS*POSITIONS-1:0]    dsp_summary;
  logic [SLICES-1:0][FIELDS*CHUNK_ADDR_W-1:0] dsp_pointer;
  logic [SLICES-1:0]                          dsp_credit;
  logic [SLICES-1:0]                          hit_valid;
  logic [SLICES-1:0]                          hit_ready;
  logic [SLICES-1:0][RULE_W-1:0]              hit_rule;
  logic [SLICES-1:0]                          hit_any;
  logic [SLICES-1:0]                          hit_last;
  logic [SLICES-1:0]                          tw_valid;
  logic                                       tw_write;
  logic [2:0]                                 tw_bank;
  logic [BANK_ADDR_W-1:0]                     tw_addr;
  logic [CHUNK_W-1:0]                         tw_wdata;
  logic [SLICES-1:0]                          tw_ack;
  logic [SLICES-1:0][CHUNK_W-1:0]             tw_rdata;
  logic [SLICES-1:0]                          stat_extra;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0][1:0]                     slice_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // EVENTS
  logic                                       evt_lookup;
  logic                                       evt_hit_beat;
  logic                                       evt_nomatch;
  logic                                       evt_intake_stall;
  logic                                       evt_credit_stall;

  // BIST
  logic                                       tree_bist_active;
  logic                                       tree_bist_ce;
  logic                                       tree_bist_we;
  logic                                       tree_bist_data;
  logic                                       tree_bist_check;
  logic                                       tree_bist_expect;
  logic [5:0]                                 tree_bist_addr;
  logic [RANGE_FIELDS-1:0]                    tree_bist_inject;
  logic [RANGE_FIELDS-1:0]                    tree_bist_fail;
  logic                                       record_bist_active;
  logic                                       record_bist_ce;
  logic                                       record_bist_we;
  logic                                       record_bist_data;
  logic                                       record_bist_check;
  logic                                       record_bist_expect;
  logic [7:0]                                 record_bist_addr;
  logic [FIELDS-1:0]                          record_bist_inject;
  logic [FIELDS-1:0]                          record_bist_fail;
  logic [SLICES*BANKS-1:0]                    slice_bist_inject;
  logic [SLICES-1:0]                          slice_bist_done;
  logic [SLICES-1:0]                          slice_bist_fail;

  assign scan_out = '0;

  // CONTROL
  pcl_control #(
    .SLICES(SLICES)
  ) u_control (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_en(mbist_en),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .core_rst_n(core_rst_n),
    .tbl_valid(tbl_valid),
    .tbl_write(tbl_write),
    .tbl_target(tbl_target),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .evt_lookup(evt_lookup),
    .evt_hit_beat(evt_hit_beat),
    .evt_nomatch(evt_nomatch),
    .evt_intake_stall(evt_intake_stall),
    .evt_credit_stall(evt_credit_stall),
    .evt_extra(stat_extra),
    .bist_run(bist_run),
    .tree_bist_active(tree_bist_active),
    .tree_bist_ce(tree_bist_ce),
    .tree_bist_we(tree_bist_we),
    .tree_bist_data(tree_bist_data),
    .tree_bist_check(tree_bist_check),
    .tree_bist_expect(tree_bist_expect),
    .tree_bist_addr(tree_bist_addr),
    .tree_bist_inject(tree_bist_inject),
    .tree_bist_fail(tree_bist_fail),
    .record_bist_active(record_bist_active),
    .record_bist_ce(record_bist_ce),
    .record_bist_we(record_bist_we),
    .record_bist_data(record_bist_data),
    .record_bist_check(record_bist_check),
    .record_bist_expect(record_bist_expect),
    .record_bist_addr(record_bist_addr),
    .record_bist_inject(record_bist_inject),
    .record_bist_fail(record_bist_fail),
    .slice_bist_inject(slice_bist_inject),
    .slice_bist_done(slice_bist_done),
    .slice_bist_fail(slice_bist_fail),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // INTAKE
  pcl_intake #(
    .SLICES(SLICES)
  ) u_intake (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_data(key_data),
    .key_tag(key_tag),
    .key(key),
    .tag_copy(tag),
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

  pcl_tag_fifo u_tag_fifo (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pending(key_stage0),
    .push(key_stage1),
    .push_tag(tag),
    .pop(tag_pop),
    .head(tag_head),
    .room(tag_room)
  );

  // TABLE ENTRY
  pcl_table_entry #(
    .SLICES(SLICES)
  ) u_table_entry (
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

  // FIELD SEARCH
  for (genvar field = 0; field < RANGE_FIELDS; field++) begin : g_field
    localparam int WIDTH = field_width(field);

    pcl_field_search #(
      .WIDTH(WIDTH)
    ) u_search (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .key_field(key[field_lsb(field) +: WIDTH]),
      .key_stage0(key_stage0),
      .key_stage1(key_stage1),
      .key_stage3(key_stage3),
      .key_stage5(key_stage5),
      .interval(interval[field]),
      .table_stage0(table_stage0),
      .table_stage3(table_stage3),
      .select_tree(select_tree[field]),
      .select_root(select_root[field]),
      .tbl_addr(tbl_addr[5:0]),
      .tbl_write(tbl_write),
      .tbl_wdata(tbl_wdata),
      .root_rdata(root_rdata[field]),
      .tree_rdata(tree_rdata[field]),
      .bist_active(tree_bist_active),
      .bist_ce(tree_bist_ce),
      .bist_we(tree_bist_we),
      .bist_addr(tree_bist_addr),
      .bist_data(tree_bist_data),
      .bist_check(tree_bist_check),
      .bist_expect(tree_bist_expect),
      .bist_inject(tree_bist_inject[field]),
      .bist_fail(tree_bist_fail[field])
    );
  end

  pcl_proto_delay u_proto_delay (
    .clk(clk),
    .proto(key[PROTO_W-1:0]),
    .key_stage1(key_stage1),
    .key_stage3(key_stage3),
    .key_stage5(key_stage5),
    .proto_aligned(proto_aligned)
  );

  // RECORD READ
  pcl_record_read #(
    .SLICES(SLICES)
  ) u_record_read (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .interval(interval),
    .proto(proto_aligned),
    .key_stage7(key_stage7),
    .key_stage8(key_stage8),
    .record(record),
    .table_stage7(table_stage7),
    .select_record(select_record),
    .tbl_addr(tbl_addr),
    .tbl_write(tbl_write),
    .tbl_wdata(tbl_wdata[RECORD_W-1:0]),
    .record_rdata(record_rdata),
    .bist_active(record_bist_active),
    .bist_ce(record_bist_ce),
    .bist_we(record_bist_we),
    .bist_addr(record_bist_addr),
    .bist_data(record_bist_data),
    .bist_check(record_bist_check),
    .bist_expect(record_bist_expect),
    .bist_inject(record_bist_inject),
    .bist_fail(record_bist_fail)
  );

  // DISPATCH
  pcl_dispatch #(
    .SLICES(SLICES)
  ) u_dispatch (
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

  // RULE SLICES
  // Chains 2p and 2p + 1 run through an outer slice and then the inner slice of its column and half,
  // pairs (0, 2), (1, 3), (6, 4) and (7, 5), so that the stitch after placement stays short.
  pcl_slice u_slice0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .dsp_valid(dsp_valid),
    .dsp_pos(dsp_pos[0]),
    .dsp_summary(dsp_summary[0]),
    .dsp_pointer(dsp_pointer[0]),
    .dsp_credit(dsp_credit[0]),
    .hit_valid(hit_valid[0]),
    .hit_ready(hit_ready[0]),
    .hit_rule(hit_rule[0]),
    .hit_any(hit_any[0]),
    .hit_last(hit_last[0]),
    .tw_valid(tw_valid[0]),
    .tw_write(tw_write),
    .tw_bank(tw_bank),
    .tw_addr(tw_addr),
    .tw_wdata(tw_wdata),
    .tw_ack(tw_ack[0]),
    .tw_rdata(tw_rdata[0]),
    .stat_extra(stat_extra[0]),
    .mbist_en(bist_run),
    .mbist_inject(slice_bist_inject[0*BANKS +: BANKS]),
    .mbist_done(slice_bist_done[0]),
    .mbist_fail(slice_bist_fail[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(slice_scan_out[0])
  );

  pcl_slice u_slice1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .dsp_valid(dsp_valid),
    .dsp_pos(dsp_pos[1]),
    .dsp_summary(dsp_summary[1]),
    .dsp_pointer(dsp_pointer[1]),
    .dsp_credit(dsp_credit[1]),
    .hit_valid(hit_valid[1]),
    .hit_ready(hit_ready[1]),
    .hit_rule(hit_rule[1]),
    .hit_any(hit_any[1]),
    .hit_last(hit_last[1]),
    .tw_valid(tw_valid[1]),
    .tw_write(tw_write),
    .tw_bank(tw_bank),
    .tw_addr(tw_addr),
    .tw_wdata(tw_wdata),
    .tw_ack(tw_ack[1]),
    .tw_rdata(tw_rdata[1]),
    .stat_extra(stat_extra[1]),
    .mbist_en(bist_run),
    .mbist_inject(slice_bist_inject[1*BANKS +: BANKS]),
    .mbist_done(slice_bist_done[1]),
    .mbist_fail(slice_bist_fail[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(slice_scan_out[1])
  );

  pcl_slice u_slice2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .dsp_valid(dsp_valid),
    .dsp_pos(dsp_pos[2]),
    .dsp_summary(dsp_summary[2]),
    .dsp_pointer(dsp_pointer[2]),
    .dsp_credit(dsp_credit[2]),
    .hit_valid(hit_valid[2]),
    .hit_ready(hit_ready[2]),
    .hit_rule(hit_rule[2]),
    .hit_any(hit_any[2]),
    .hit_last(hit_last[2]),
    .tw_valid(tw_valid[2]),
    .tw_write(tw_write),
    .tw_bank(tw_bank),
    .tw_addr(tw_addr),
    .tw_wdata(tw_wdata),
    .tw_ack(tw_ack[2]),
    .tw_rdata(tw_rdata[2]),
    .stat_extra(stat_extra[2]),
    .mbist_en(bist_run),
    .mbist_inject(slice_bist_inject[2*BANKS +: BANKS]),
    .mbist_done(slice_bist_done[2]),
    .mbist_fail(slice_bist_fail[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(slice_scan_out[0]),
    .scan_out(slice_scan_out[2])
  );

  pcl_slice u_slice3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .dsp_valid(dsp_valid),
    .dsp_pos(dsp_pos[3]),
    .dsp_summary(dsp_summary[3]),
    .dsp_pointer(dsp_pointer[3]),
    .dsp_credit(dsp_credit[3]),
    .hit_valid(hit_valid[3]),
    .hit_ready(hit_ready[3]),
    .hit_rule(hit_rule[3]),
    .hit_any(hit_any[3]),
    .hit_last(hit_last[3]),
    .tw_valid(tw_valid[3]),
    .tw_write(tw_write),
    .tw_bank(tw_bank),
    .tw_addr(tw_addr),
    .tw_wdata(tw_wdata),
    .tw_ack(tw_ack[3]),
    .tw_rdata(tw_rdata[3]),
    .stat_extra(stat_extra[3]),
    .mbist_en(bist_run),
    .mbist_inject(slice_bist_inject[3*BANKS +: BANKS]),
    .mbist_done(slice_bist_done[3]),
    .mbist_fail(slice_bist_fail[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(slice_scan_out[1]),
    .scan_out(slice_scan_out[3])
  );

  pcl_slice u_slice4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .dsp_valid(dsp_valid),
    .dsp_pos(dsp_pos[4]),
    .dsp_summary(dsp_summary[4]),
    .dsp_pointer(dsp_pointer[4]),
    .dsp_credit(dsp_credit[4]),
    .hit_valid(hit_valid[4]),
    .hit_ready(hit_ready[4]),
    .hit_rule(hit_rule[4]),
    .hit_any(hit_any[4]),
    .hit_last(hit_last[4]),
    .tw_valid(tw_valid[4]),
    .tw_write(tw_write),
    .tw_bank(tw_bank),
    .tw_addr(tw_addr),
    .tw_wdata(tw_wdata),
    .tw_ack(tw_ack[4]),
    .tw_rdata(tw_rdata[4]),
    .stat_extra(stat_extra[4]),
    .mbist_en(bist_run),
    .mbist_inject(slice_bist_inject[4*BANKS +: BANKS]),
    .mbist_done(slice_bist_done[4]),
    .mbist_fail(slice_bist_fail[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(slice_scan_out[6]),
    .scan_out(slice_scan_out[4])
  );

  pcl_slice u_slice5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .dsp_valid(dsp_valid),
    .dsp_pos(dsp_pos[5]),
    .dsp_summary(dsp_summary[5]),
    .dsp_pointer(dsp_pointer[5]),
    .dsp_credit(dsp_credit[5]),
    .hit_valid(hit_valid[5]),
    .hit_ready(hit_ready[5]),
    .hit_rule(hit_rule[5]),
    .hit_any(hit_any[5]),
    .hit_last(hit_last[5]),
    .tw_valid(tw_valid[5]),
    .tw_write(tw_write),
    .tw_bank(tw_bank),
    .tw_addr(tw_addr),
    .tw_wdata(tw_wdata),
    .tw_ack(tw_ack[5]),
    .tw_rdata(tw_rdata[5]),
    .stat_extra(stat_extra[5]),
    .mbist_en(bist_run),
    .mbist_inject(slice_bist_inject[5*BANKS +: BANKS]),
    .mbist_done(slice_bist_done[5]),
    .mbist_fail(slice_bist_fail[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(slice_scan_out[7]),
    .scan_out(slice_scan_out[5])
  );

  pcl_slice u_slice6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .dsp_valid(dsp_valid),
    .dsp_pos(dsp_pos[6]),
    .dsp_summary(dsp_summary[6]),
    .dsp_pointer(dsp_pointer[6]),
    .dsp_credit(dsp_credit[6]),
    .hit_valid(hit_valid[6]),
    .hit_ready(hit_ready[6]),
    .hit_rule(hit_rule[6]),
    .hit_any(hit_any[6]),
    .hit_last(hit_last[6]),
    .tw_valid(tw_valid[6]),
    .tw_write(tw_write),
    .tw_bank(tw_bank),
    .tw_addr(tw_addr),
    .tw_wdata(tw_wdata),
    .tw_ack(tw_ack[6]),
    .tw_rdata(tw_rdata[6]),
    .stat_extra(stat_extra[6]),
    .mbist_en(bist_run),
    .mbist_inject(slice_bist_inject[6*BANKS +: BANKS]),
    .mbist_done(slice_bist_done[6]),
    .mbist_fail(slice_bist_fail[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(slice_scan_out[6])
  );

  pcl_slice u_slice7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .dsp_valid(dsp_valid),
    .dsp_pos(dsp_pos[7]),
    .dsp_summary(dsp_summary[7]),
    .dsp_pointer(dsp_pointer[7]),
    .dsp_credit(dsp_credit[7]),
    .hit_valid(hit_valid[7]),
    .hit_ready(hit_ready[7]),
    .hit_rule(hit_rule[7]),
    .hit_any(hit_any[7]),
    .hit_last(hit_last[7]),
    .tw_valid(tw_valid[7]),
    .tw_write(tw_write),
    .tw_bank(tw_bank),
    .tw_addr(tw_addr),
    .tw_wdata(tw_wdata),
    .tw_ack(tw_ack[7]),
    .tw_rdata(tw_rdata[7]),
    .stat_extra(stat_extra[7]),
    .mbist_en(bist_run),
    .mbist_inject(slice_bist_inject[7*BANKS +: BANKS]),
    .mbist_done(slice_bist_done[7]),
    .mbist_fail(slice_bist_fail[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(slice_scan_out[7])
  );

  // MERGE
  pcl_merge #(
    .SLICES(SLICES)
  ) u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_rule(hit_rule),
    .hit_any(hit_any),
    .hit_last(hit_last),
    .tag_head(tag_head),
    .tag_pop(tag_pop),
    .match_valid(match_valid),
    .match_ready(match_ready),
    .match_tag(match_tag),
    .match_rule(match_rule),
    .match_hit(match_hit),
    .match_last(match_last),
    .evt_hit_beat(evt_hit_beat),
    .evt_nomatch(evt_nomatch)
  );

endmodule
