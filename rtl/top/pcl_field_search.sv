// Boundary search of one range field over its root flops and tree macro.
module pcl_field_search
  import pcl_pkg::*;
#(
  parameter int WIDTH = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // LOOKUP
  input  logic [WIDTH-1:0]     key_field,
  input  logic                 key_stage0,
  input  logic                 key_stage1,
  input  logic                 key_stage3,
  input  logic                 key_stage5,
  output logic [7:0]           interval,

  // TABLE ENTRY
  input  logic                 table_stage0,
  input  logic                 table_stage3,
  input  logic                 select_tree,
  input  logic                 select_root,
  input  logic [5:0]           tbl_addr,
  input  logic                 tbl_write,
  input  logic [TREE_BITS-1:0] tbl_wdata,
  output logic [31:0]          root_rdata,
  output logic [TREE_BITS-1:0] tree_rdata,

  // BIST
  input  logic                 bist_active,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [5:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_check,
  input  logic                 bist_expect,
  input  logic                 bist_inject,
  output logic                 bist_fail
);

  localparam int NODE_BITS = TREE_NODE_KEYS * WIDTH;
  localparam int LOW_KEYS = 4;                 // boundaries served by the first key copy

  logic [WIDTH-1:0]          root [ROOT_KEYS];
  logic [ROOT_KEYS-1:0]      root_below;
  logic [1:0]                root_interval;
  logic                      level_two_word;
  logic                      tree_table;
  logic                      tree_ce;
  logic                      tree_we;
  logic [5:0]                tree_addr;
  logic [NODE_BITS-1:0]      node;
  logic [TREE_NODE_KEYS-1:0] level_one_below;
  logic [TREE_NODE_KEYS-1:0] level_two_below;
  logic [2:0]                level_one_interval;
  logic [2:0]                level_two_interval;
  logic [5:0]                level_two_address;

  logic [WIDTH-1:0]          key2_low;
  logic [WIDTH-1:0]          key2_high;
  logic [WIDTH-1:0]          key4;
  logic [WIDTH-1:0]          key6_low;
  logic [WIDTH-1:0]          key6_high;
  logic [1:0]                path2;
  logic [2:0]                path2_next;       // root interval plus one
  logic [4:0]                path4;
  logic [4:0]                path6;
  logic                      key2_clk;
  logic                      key4_clk;
  logic                      key6_clk;

  // The compare is a balanced tree of less and equal flags, so its depth grows with the log of the width.
  function automatic logic at_most(input logic [WIDTH-1:0] boundary, input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] less;
    logic [WIDTH-1:0] equal;
    less = ~boundary & value;
    equal = ~(boundary ^ value);
    for (int span = 1; span < WIDTH; span = span * 2) begin
      for (int index = 0; index + span < WIDTH; index = index + 2 * span) begin
        less[index] = less[index + span] | (equal[index + span] & less[index]);
        equal[index] = equal[index + span] & equal[index];
      end
    end
    at_most = less[0] | equal[0];
  endfunction

  // The compares are counted, not decoded as a thermometer code, so that a node written out of order
  // still gives the number of its boundaries at most the key. Two sums of three and the last bit are
  // added, to keep the count shallow.
  function automatic logic [2:0] count_below(input logic [TREE_NODE_KEYS-1:0] below);
    logic [1:0] first;
    logic [1:0] second;
    first = {(below[0] & below[1]) | (below[2] & (below[0] | below[1])), below[0] ^ below[1] ^ below[2]};
    second = {(below[3] & below[4]) | (below[5] & (below[3] | below[4])), below[3] ^ below[4] ^ below[5]};
    count_below = 3'(first) + 3'(second) + 3'(below[6]);
  endfunction

  // ROOT FLOPS
  for (genvar index = 0; index < ROOT_KEYS; index++) begin : g_root
    logic             gated_clk;
    logic [WIDTH-1:0] value;

    pcl_clock_gate u_gate (
      .clk(clk),
      .enable(table_stage0 && select_root && tbl_write && (tbl_addr[1:0] == 2'(index))),
      .test_enable(scan_en),
      .gclk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= tbl_wdata[WIDTH-1:0];
    end

    assign root[index] = value;
    assign root_below[index] = at_most(root[index], key_field);
  end

  always_comb begin
    case (tbl_addr[1:0])
      2'd0: root_rdata = 32'(root[0]);
      2'd1: root_rdata = 32'(root[1]);
      default: root_rdata = 32'(root[2]);
    endcase
  end

  assign root_interval = 2'(root_below[0]) + 2'(root_below[1]) + 2'(root_below[2]);

  // TREE MACRO CONTROLS
  // A table entry uses the read of its word's level, edge 2 for words 0 to 3 and edge 5 for the others,
  // so keys before the entry read the old word and keys after it the new one.
  assign level_two_word = (tbl_addr[5:2] != 4'd0);
  assign tree_table = select_tree && ((table_stage0 && !level_two_word) || (table_stage3 && level_two_word));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_ce <= 1'b0;
      tree_we <= 1'b0;
    end else begin
      tree_ce <= key_stage0 || key_stage3 || tree_table;
      tree_we <= tree_table && tbl_write;
    end
  end

  always_ff @(posedge clk) begin
    if (key_stage0) begin
      tree_addr <= {4'd0, root_interval};
    end else if (key_stage3) begin
      tree_addr <= level_two_address;
    end else begin
      tree_addr <= tbl_addr;
    end
  end

  // TREE MACRO
  pcl_sram #(
    .WORDS(TREE_WORDS),
    .BITS(TREE_BITS)
  ) u_tree (
    .clk(clk),
    .rst_n(rst_n),
    .ce(tree_ce),
    .we(tree_we),
    .addr(tree_addr),
    .wdata(tbl_wdata),
    .rdata(tree_rdata),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_inject(bist_inject),
    .bist_fail(bist_fail)
  );

  // KEY COPIES
  // A key holds each copy for two cycles, so copies advance only at every second edge. Each level has its
  // own copies, one for each group of compares, so that no select and no wide fan-out precede them.
  pcl_clock_gate u_key2_gate (
    .clk(clk),
    .enable(key_stage1),
    .test_enable(scan_en),
    .gclk(key2_clk)
  );

  pcl_clock_gate u_key4_gate (
    .clk(clk),
    .enable(key_stage3),
    .test_enable(scan_en),
    .gclk(key4_clk)
  );

  pcl_clock_gate u_key6_gate (
    .clk(clk),
    .enable(key_stage5),
    .test_enable(scan_en),
    .gclk(key6_clk)
  );

  // The root interval is taken back from the level-one address.
  always_ff @(posedge key2_clk) begin
    key2_low <= key_field;
    key2_high <= key_field;
    path2 <= tree_addr[1:0];
    path2_next <= 3'(tree_addr[1:0]) + 3'd1;
  end

  always_ff @(posedge key4_clk) begin
    key4 <= key2_high;
    path4 <= {path2, level_one_interval};
  end

  always_ff @(posedge key6_clk) begin
    key6_low <= key4;
    key6_high <= key4;
    path6 <= path4;
  end

  // NODE REGISTER
  always_ff @(posedge clk) begin
    node <= tree_rdata[NODE_BITS-1:0];
  end

  // LEVEL-ONE COMPARE
  for (genvar index = 0; index < TREE_NODE_KEYS; index++) begin : g_level_one
    if (index < LOW_KEYS) begin : g_low
      assign level_one_below[index] = at_most(node[index*WIDTH +: WIDTH], key2_low);
    end else begin : g_high
      assign level_one_below[index] = at_most(node[index*WIDTH +: WIDTH], key2_high);
    end
  end

  assign level_one_interval = count_below(level_one_below);

  // Word 4 + 8r + a, with r + 1 taken from its register when a carries into the root bits.
  assign level_two_address = level_one_interval[2] ? {path2_next, 1'b0, level_one_interval[1:0]}
                                                   : {1'b0, path2, 1'b1, level_one_interval[1:0]};

  // LEVEL-TWO COMPARE
  for (genvar index = 0; index < TREE_NODE_KEYS; index++) begin : g_level_two
    if (index < LOW_KEYS) begin : g_low
      assign level_two_below[index] = at_most(node[index*WIDTH +: WIDTH], key6_low);
    end else begin : g_high
      assign level_two_below[index] = at_most(node[index*WIDTH +: WIDTH], key6_high);
    end
  end

  assign level_two_interval = count_below(level_two_below);

  // INTERVAL
  // The register loads in every cycle, because the record macro samples it only at the edge after key stage 6.
  always_ff @(posedge clk) begin
    interval <= {path6, level_two_interval};
  end

endmodule
