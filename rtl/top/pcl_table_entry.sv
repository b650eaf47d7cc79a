// Table command decode, answer capture and acknowledgement.
module pcl_table_entry
  import pcl_pkg::*;
#(
  /* verilator lint_off VARHIDDEN */
  parameter int SLICES = pcl_pkg::SLICES,
  /* verilator lint_on VARHIDDEN */
  localparam int TARGET_W = target_width(SLICES),
  localparam int RECORD_W = record_width(SLICES)
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // COMMAND
  input  logic                                   tbl_write,
  input  logic [TARGET_W-1:0]                    tbl_target,
  input  logic [5:2]                             tbl_addr,
  output logic                                   tbl_ack,
  output logic [STAGE_BITS-1:0]                  tbl_rdata,

  // TARGET SELECTS
  output logic [RANGE_FIELDS-1:0]                select_tree,
  output logic [RANGE_FIELDS-1:0]                select_root,
  output logic [FIELDS-1:0]                      select_record,
  output logic [SLICES-1:0]                      select_bank,

  // ENTRY
  input  logic                                   table_start,
  input  logic                                   table_stage0,
  input  logic                                   table_stage2,
  input  logic                                   table_stage5,
  input  logic                                   table_stage8,
  output logic                                   table_busy,

  // ANSWERS
  input  logic [RANGE_FIELDS-1:0][31:0]          root_rdata,
  input  logic [RANGE_FIELDS-1:0][TREE_BITS-1:0] tree_rdata,
  input  logic [FIELDS-1:0][RECORD_W-1:0]        record_rdata,
  input  logic                                   bank_ack,
  input  logic [CHUNK_W-1:0]                     bank_rdata
);

  logic                    level_two_word;
  logic                    tree_stage;     // the tree macro gives the entry's word
  logic                    tree_read;
  logic                    tree_done;
  logic                    tree_clk;
  logic [TREE_BITS-1:0]    tree_word;
  logic [TREE_BITS-1:0]    tree_next;
  logic                    capture;
  logic [STAGE_BITS-1:0]   answer;
  logic                    answer_clk;
  logic [RANGE_FIELDS-1:0] answer_tree;
  logic [RANGE_FIELDS-1:0] answer_root;
  logic [FIELDS-1:0]       answer_record;
  logic                    answer_bank;
  logic                    answer_write;

  // TARGET DECODE
  // The command and its fields are held until the ack, so the decode needs no register.
  for (genvar field = 0; field < RANGE_FIELDS; field++) begin : g_range
    assign select_tree[field] = (tbl_target == TARGET_W'(TARGET_TREE + field));
    assign select_root[field] = (tbl_target == TARGET_W'(TARGET_ROOT + field));
  end

  for (genvar field = 0; field < FIELDS; field++) begin : g_record
    assign select_record[field] = (tbl_target == TARGET_W'(TARGET_RECORD + field));
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_bank
    assign select_bank[slice] = (tbl_target[TARGET_W-1:3] == (TARGET_W-3)'(TARGET_BANK / BANKS + slice));
  end

  // ANSWER SELECTS
  // The answer multiplexer takes registered copies of the selects, which are steady from the cycle of
  // table_start, so that the decode stays off its wide fan-out.
  always_ff @(posedge clk) begin
    answer_tree <= select_tree;
    answer_root <= select_root;
    answer_record <= select_record;
    answer_bank <= (select_bank != '0);
    answer_write <= tbl_write;
  end

  // TREE READ-BACK
  // A tree word is registered near the tree macros in the cycle after the macro read, and the answer
  // register takes it one cycle later, so that no macro output crosses the spine in one cycle.
  assign level_two_word = (tbl_addr[5:2] != 4'd0);
  assign tree_stage = (select_tree != '0) && ((table_stage2 && !level_two_word) || (table_stage5 && level_two_word));
  assign tree_read = tree_stage && !tbl_write;

  always_comb begin
    tree_next = '0;
    for (int field = 0; field < RANGE_FIELDS; field++) begin
      if (answer_tree[field]) begin
        tree_next = tree_next | tree_rdata[field];
      end
    end
  end

  pcl_clock_gate u_tree_gate (
    .clk(clk),
    .enable(tree_read),
    .test_enable(scan_en),
    .gclk(tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    tree_word <= tree_next;
  end

  // CAPTURE POINTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_done <= 1'b0;
    end else begin
      tree_done <= tree_stage;
    end
  end

  assign capture = (table_stage0 && (select_root != '0))
                || tree_done
                || (table_stage8 && (select_record != '0))
                || bank_ack;

  always_comb begin
    answer = '0;
    if (answer_tree != '0) begin
      answer = answer | tree_word;
    end
    for (int field = 0; field < RANGE_FIELDS; field++) begin
      if (answer_root[field]) begin
        answer = answer | STAGE_BITS'(root_rdata[field]);
      end
    end
    for (int field = 0; field < FIELDS; field++) begin
      if (answer_record[field]) begin
        answer = answer | STAGE_BITS'(record_rdata[field]);
      end
    end
    if (answer_bank) begin
      answer = answer | STAGE_BITS'(bank_rdata);
    end
    if (answer_write) begin
      answer = '0;
    end
  end

  // ANSWER REGISTER
  pcl_clock_gate u_answer_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gclk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    tbl_rdata <= answer;
  end

  // BUSY AND ACK
  // Busy stays set through the ack cycle, so the command is not taken again before tbl_valid falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_ack <= 1'b0;
      table_busy <= 1'b0;
    end else begin
      tbl_ack <= capture;
      table_busy <= table_start || (table_busy && !tbl_ack);
    end
  end

endmodule
