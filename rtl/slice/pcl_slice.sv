// Rule slice that reads, ANDs and encodes the chunks of 512 rules.
module pcl_slice
  import pcl_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // DISPATCH
  input  logic                           dsp_valid,
  input  logic [POSITIONS-1:0]           dsp_pos,
  input  logic [FIELDS*POSITIONS-1:0]    dsp_summary,
  input  logic [FIELDS*CHUNK_ADDR_W-1:0] dsp_pointer,
  output logic                           dsp_credit,

  // HITS
  output logic                           hit_valid,
  input  logic                           hit_ready,
  output logic [RULE_W-1:0]              hit_rule,
  output logic                           hit_any,
  output logic                           hit_last,

  // TABLE ACCESS
  input  logic                           tw_valid,
  input  logic                           tw_write,
  input  logic [2:0]                     tw_bank,
  input  logic [BANK_ADDR_W-1:0]         tw_addr,
  input  logic [CHUNK_W-1:0]             tw_wdata,
  output logic                           tw_ack,
  output logic [CHUNK_W-1:0]             tw_rdata,

  output logic                           stat_extra,

  // BIST
  input  logic                           mbist_en,
  input  logic [BANKS-1:0]               mbist_inject,
  output logic                           mbist_done,
  output logic                           mbist_fail,

  // TEST
  input  logic                           test_mode,
  input  logic                           scan_en,
  input  logic [1:0]                     scan_in,
  output logic [1:0]                     scan_out
);

  localparam int READS = LANES * FIELDS;
  localparam int WORD_W = CHUNK_ADDR_W - 3;
  // A pass holds its slot from issue at edge 11 until the encoder releases it at edge 19, and the
  // scheduler sees the slot free one cycle later, so passes every two cycles need five slots.
  localparam int PASS_SLOTS = 5;
  // Four entries keep the encoder writing while the merge takes the other slices' entries of a lookup.
  localparam int HIT_DEPTH = 4;

  // DISPATCH HEAD
  logic                                head_valid;
  logic                                head_table;
  logic [POSITIONS-1:0]                head_pos;
  logic [FIELDS*POSITIONS-1:0]         head_summary;
  logic [FIELDS*CHUNK_ADDR_W-1:0]      head_pointer;
  logic                                head_write;
  logic [2:0]                          head_bank;
  logic [BANK_ADDR_W-1:0]              head_address;
  logic [CHUNK_W-1:0]                  head_wdata;
  logic                                head_pop;

  // PASS REGISTER
  logic                                load_pass;
  logic                                load_table;
  logic [LANES-1:0]                    next_lane_valid;
  logic [READS-1:0][2:0]               read_bank;
  logic [READS-1:0]                    read_carry;
  logic [FIELDS-1:0][WORD_W-1:0]       word_base;
  logic [FIELDS-1:0][WORD_W-1:0]       word_plus;
  logic [LANES-1:0]                    lane_valid;
  logic [LANES-1:0][2:0]               lane_pos;
  logic                                pass_final;
  logic                                pass_first;
  logic                                table_write;
  logic [2:0]                          table_bank;
  logic [BANK_ADDR_W-1:0]              table_address;
  logic [CHUNK_W-1:0]                  table_wdata;

  // BANK ACCESS
  logic [BANKS-1:0]                    bank_ce;
  logic [BANKS-1:0]                    bank_we;
  logic [BANKS-1:0][BANK_ADDR_W-1:0]   bank_address;
  logic [BANKS-1:0][CHUNK_W-1:0]       bank_data;

  // GRANTS
  logic [READS-1:0]                    grant_valid;
  logic [READS-1:0][2:0]               grant_bank;
  logic                                grant_end;
  logic [LANES-1:0]                    grant_lane_valid;
  logic [LANES-1:0][2:0]               grant_lane_pos;
  logic                                grant_final;
  logic                                access_valid;
  logic                                access_write;
  logic [2:0]                          access_bank;

  // OPERANDS AND HITS
  logic [READS-1:0][CHUNK_W-1:0]       operand;
  logic                                capture;
  logic [LANES-1:0]                    capture_lane_valid;
  logic [LANES-1:0][2:0]               capture_lane_pos;
  logic                                capture_final;
  logic [LANES-1:0][CHUNK_W-1:0]       hits;
  logic                                release_pass;
  logic                                hit_room;
  logic                                hit_push;
  logic [RULE_W+1:0]                   hit_entry;
  logic [RULE_W+1:0]                   hit_head;
  logic                                hit_pop;

  // BIST
  logic                                bist_active;
  logic                                bist_ce;
  logic                                bist_we;
  logic [BANK_ADDR_W-1:0]              bist_addr;
  logic                                bist_data;
  logic                                bist_check;
  logic                                bist_expect;
  logic [BANKS-1:0]                    bank_fail;

  // SLICE INPUT
  pcl_slice_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .dsp_valid(dsp_valid),
    .dsp_pos(dsp_pos),
    .dsp_summary(dsp_summary),
    .dsp_pointer(dsp_pointer),
    .dsp_credit(dsp_credit),
    .tw_valid(tw_valid),
    .tw_write(tw_write),
    .tw_bank(tw_bank),
    .tw_addr(tw_addr),
    .tw_wdata(tw_wdata),
    .pop(head_pop),
    .head_valid(head_valid),
    .head_table(head_table),
    .head_pos(head_pos),
    .head_summary(head_summary),
    .head_pointer(head_pointer),
    .head_write(head_write),
    .head_bank(head_bank),
    .head_address(head_address),
    .head_wdata(head_wdata)
  );

  // ADDRESS GENERATION
  pcl_slice_address u_address (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .head_pos(head_pos),
    .head_summary(head_summary),
    .head_pointer(head_pointer),
    .head_write(head_write),
    .head_bank(head_bank),
    .head_address(head_address),
    .head_wdata(head_wdata),
    .head_pop(head_pop),
    .load_pass(load_pass),
    .load_table(load_table),
    .next_lane_valid(next_lane_valid),
    .read_bank(read_bank),
    .read_carry(read_carry),
    .word_base(word_base),
    .word_plus(word_plus),
    .lane_valid(lane_valid),
    .lane_pos(lane_pos),
    .pass_final(pass_final),
    .pass_first(pass_first),
    .table_write(table_write),
    .table_bank(table_bank),
    .table_address(table_address),
    .table_wdata(table_wdata)
  );

  // BANK SCHEDULER
  pcl_slice_scheduler #(
    .PASS_SLOTS(PASS_SLOTS)
  ) u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .head_table(head_table),
    .load_pass(load_pass),
    .load_table(load_table),
    .next_lane_valid(next_lane_valid),
    .read_bank(read_bank),
    .read_carry(read_carry),
    .word_base(word_base),
    .word_plus(word_plus),
    .lane_valid(lane_valid),
    .lane_pos(lane_pos),
    .pass_final(pass_final),
    .pass_first(pass_first),
    .table_write(table_write),
    .table_bank(table_bank),
    .table_address(table_address),
    .release_pass(release_pass),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_address(bank_address),
    .grant_valid(grant_valid),
    .grant_bank(grant_bank),
    .grant_end(grant_end),
    .grant_lane_valid(grant_lane_valid),
    .grant_lane_pos(grant_lane_pos),
    .grant_final(grant_final),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_bank(access_bank),
    .stat_extra(stat_extra)
  );

  // BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    pcl_slice_bank u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .ce(bank_ce[bank]),
      .we(bank_we[bank]),
      .address(bank_address[bank]),
      .wdata(table_wdata),
      .data(bank_data[bank]),
      .bist_active(bist_active),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_check(bist_check),
      .bist_expect(bist_expect),
      .bist_inject(mbist_inject[bank]),
      .bist_fail(bank_fail[bank])
    );
  end

  // CROSSBAR
  pcl_slice_crossbar u_crossbar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .grant_valid(grant_valid),
    .grant_bank(grant_bank),
    .grant_end(grant_end),
    .grant_lane_valid(grant_lane_valid),
    .grant_lane_pos(grant_lane_pos),
    .grant_final(grant_final),
    .bank_data(bank_data),
    .operand(operand),
    .capture(capture),
    .capture_lane_valid(capture_lane_valid),
    .capture_lane_pos(capture_lane_pos),
    .capture_final(capture_final)
  );

  // AND TREE
  pcl_slice_and_tree u_and_tree (
    .operand(operand),
    .lane_valid(capture_lane_valid),
    .hits(hits)
  );

  // MULTI-HIT ENCODER
  pcl_slice_encoder #(
    .PASS_SLOTS(PASS_SLOTS)
  ) u_encoder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .capture(capture),
    .hits(hits),
    .lane_pos(capture_lane_pos),
    .final_pass(capture_final),
    .release_pass(release_pass),
    .room(hit_room),
    .push(hit_push),
    .push_rule(hit_entry[RULE_W+1:2]),
    .push_any(hit_entry[1]),
    .push_last(hit_entry[0])
  );

  // HIT FIFO
  assign hit_pop = hit_valid & hit_ready;

  pcl_slice_fifo #(
    .WIDTH(RULE_W + 2),
    .DEPTH(HIT_DEPTH)
  ) u_hit_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(hit_push),
    .push_data(hit_entry),
    .pop(hit_pop),
    .head_valid(hit_valid),
    .head_data(hit_head),
    .room(hit_room)
  );

  assign hit_rule = hit_head[RULE_W+1:2];
  assign hit_any = hit_head[1];
  assign hit_last = hit_head[0];

  // TABLE RESPONSE
  pcl_slice_table u_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_bank(access_bank),
    .bank_data(bank_data),
    .tw_ack(tw_ack),
    .tw_rdata(tw_rdata)
  );

  // MEMORY BIST
  pcl_mbist #(
    .WORDS(256)
  ) u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .start(mbist_en),
    .active(bist_active),
    .ce(bist_ce),
    .we(bist_we),
    .addr(bist_addr),
    .data(bist_data),
    .check(bist_check),
    .expected(bist_expect),
    .done(mbist_done)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_fail <= 1'b0;
    end else begin
      mbist_fail <= |bank_fail;
    end
  end

  // SCAN
  // The chains are stitched after placement, so the ports stay open here.
  assign scan_out = '0;

endmodule
