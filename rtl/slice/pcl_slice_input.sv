// Dispatch FIFO that holds lookups and table accesses in their arrival order.
module pcl_slice_input
  import pcl_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // DISPATCH PORT
  input  logic                              dsp_valid,
  input  logic [POSITIONS-1:0]              dsp_pos,
  input  logic [FIELDS*POSITIONS-1:0]       dsp_summary,
  input  logic [FIELDS*CHUNK_ADDR_W-1:0]    dsp_pointer,
  output logic                              dsp_credit,

  // TABLE PORT
  input  logic                              tw_valid,
  input  logic                              tw_write,
  input  logic [2:0]                        tw_bank,
  input  logic [BANK_ADDR_W-1:0]            tw_addr,
  input  logic [CHUNK_W-1:0]                tw_wdata,

  // HEAD
  input  logic                              pop,
  output logic                              head_valid,
  output logic                              head_table,
  output logic [POSITIONS-1:0]              head_pos,
  output logic [FIELDS*POSITIONS-1:0]       head_summary,
  output logic [FIELDS*CHUNK_ADDR_W-1:0]    head_pointer,
  output logic                              head_write,
  output logic [2:0]                        head_bank,
  output logic [BANK_ADDR_W-1:0]            head_address,
  output logic [CHUNK_W-1:0]                head_wdata
);

  localparam int LOOKUP_W = POSITIONS + FIELDS * POSITIONS + FIELDS * CHUNK_ADDR_W;
  localparam int TABLE_W = 1 + 3 + BANK_ADDR_W + CHUNK_W;
  localparam int ENTRY_W = 1 + LOOKUP_W;

  logic               push;
  logic [ENTRY_W-1:0] entry;
  logic [ENTRY_W-1:0] head;
  logic               unused_room;

  // ENTRY PACKING
  // A table access shares the lookup bits, so an entry is only as wide as a lookup.
  assign push = dsp_valid | tw_valid;
  assign entry = tw_valid ? {1'b1, (LOOKUP_W - TABLE_W)'(0), tw_write, tw_bank, tw_addr, tw_wdata}
                          : {1'b0, dsp_pointer, dsp_summary, dsp_pos};

  // QUEUE
  pcl_slice_fifo #(
    .WIDTH(ENTRY_W),
    .DEPTH(CREDITS)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(entry),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head),
    .room(unused_room)
  );

  // HEAD FIELDS
  assign head_table = head[ENTRY_W-1];
  assign head_pos = head[0 +: POSITIONS];
  assign head_summary = head[POSITIONS +: FIELDS * POSITIONS];
  assign head_pointer = head[POSITIONS + FIELDS * POSITIONS +: FIELDS * CHUNK_ADDR_W];
  assign head_wdata = head[0 +: CHUNK_W];
  assign head_address = head[CHUNK_W +: BANK_ADDR_W];
  assign head_bank = head[CHUNK_W + BANK_ADDR_W +: 3];
  assign head_write = head[CHUNK_W + BANK_ADDR_W + 3];

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_credit <= 1'b0;
    end else begin
      dsp_credit <= pop;
    end
  end

endmodule
