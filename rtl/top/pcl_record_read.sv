// Interval records of the five fields, read once per lookup.
module pcl_record_read
  import pcl_pkg::*;
#(
  /* verilator lint_off VARHIDDEN */
  parameter int SLICES = pcl_pkg::SLICES,
  /* verilator lint_on VARHIDDEN */
  localparam int ENTRY_W = POSITIONS + CHUNK_ADDR_W,
  localparam int RECORD_W = record_width(SLICES)
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  // LOOKUP
  input  logic [RANGE_FIELDS-1:0][7:0]               interval,
  input  logic [PROTO_W-1:0]                         proto,
  input  logic                                       key_stage7,
  input  logic                                       key_stage8,
  output logic [FIELDS-1:0][SLICES-1:0][ENTRY_W-1:0] record,

  // TABLE ENTRY
  input  logic                                       table_stage7,
  input  logic [FIELDS-1:0]                          select_record,
  input  logic [7:0]                                 tbl_addr,
  input  logic                                       tbl_write,
  input  logic [RECORD_W-1:0]                        tbl_wdata,
  output logic [FIELDS-1:0][RECORD_W-1:0]            record_rdata,

  // BIST
  input  logic                                       bist_active,
  input  logic                                       bist_ce,
  input  logic                                       bist_we,
  input  logic [7:0]                                 bist_addr,
  input  logic                                       bist_data,
  input  logic                                       bist_check,
  input  logic                                       bist_expect,
  input  logic [FIELDS-1:0]                          bist_inject,
  output logic [FIELDS-1:0]                          bist_fail
);

  for (genvar field = 0; field < FIELDS; field++) begin : g_field
    logic [7:0] lookup_addr;
    logic [7:0] macro_addr;
    logic       macro_ce;
    logic       macro_we;
    logic       record_clk;

    // RECORD ADDRESS
    if (field < RANGE_FIELDS) begin : g_range
      assign lookup_addr = interval[field];
    end else begin : g_proto
      assign lookup_addr = proto;
    end

    assign macro_addr = table_stage7 ? tbl_addr : lookup_addr;
    assign macro_ce = key_stage7 || (table_stage7 && select_record[field]);
    assign macro_we = table_stage7 && select_record[field] && tbl_write;

    // RECORD MACRO
    pcl_sram #(
      .WORDS(RECORD_WORDS),
      .BITS(RECORD_W)
    ) u_record (
      .clk(clk),
      .rst_n(rst_n),
      .ce(macro_ce),
      .we(macro_we),
      .addr(macro_addr),
      .wdata(tbl_wdata),
      .rdata(record_rdata[field]),
      .bist_active(bist_active),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_check(bist_check),
      .bist_expect(bist_expect),
      .bist_inject(bist_inject[field]),
      .bist_fail(bist_fail[field])
    );

    // RECORD REGISTER
    // Only the summary and pointer of each slice are kept, and the spare bits are left to table reads.
    pcl_clock_gate u_gate (
      .clk(clk),
      .enable(key_stage8),
      .test_enable(scan_en),
      .gclk(record_clk)
    );

    logic [SLICES-1:0][ENTRY_W-1:0] value;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      always_ff @(posedge record_clk) begin
        value[slice] <= record_rdata[field][slice*SLICE_RECORD_W +: ENTRY_W];
      end
    end

    assign record[field] = value;
  end

endmodule
