// Chunk positions and table bank entries sent to the slices.
module pcl_dispatch
  import pcl_pkg::*;
#(
  /* verilator lint_off VARHIDDEN */
  parameter int SLICES = pcl_pkg::SLICES,
  /* verilator lint_on VARHIDDEN */
  localparam int ENTRY_W = POSITIONS + CHUNK_ADDR_W
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  // LOOKUP
  input  logic [FIELDS-1:0][SLICES-1:0][ENTRY_W-1:0] record,
  input  logic                                       key_stage8,
  output logic                                       dsp_valid,
  output logic [SLICES-1:0][POSITIONS-1:0]           dsp_pos,
  output logic [SLICES-1:0][FIELDS*POSITIONS-1:0]    dsp_summary,
  output logic [SLICES-1:0][FIELDS*CHUNK_ADDR_W-1:0] dsp_pointer,

  // TABLE ENTRY
  input  logic                                       table_stage8,
  input  logic [SLICES-1:0]                          select_bank,
  input  logic [2:0]                                 tbl_bank,
  input  logic [BANK_ADDR_W-1:0]                     tbl_addr,
  input  logic                                       tbl_write,
  input  logic [CHUNK_W-1:0]                         tbl_wdata,
  output logic [SLICES-1:0]                          tw_valid,
  output logic                                       tw_write,
  output logic [2:0]                                 tw_bank,
  output logic [BANK_ADDR_W-1:0]                     tw_addr,
  output logic [CHUNK_W-1:0]                         tw_wdata,
  input  logic [SLICES-1:0]                          tw_ack,
  input  logic [SLICES-1:0][CHUNK_W-1:0]             tw_rdata,
  output logic                                       bank_ack,
  output logic [CHUNK_W-1:0]                         bank_rdata
);

  logic bank_entry;
  logic entry_clk;

  // LOOKUP ENTRY
  // The records leave flops at edge 9 and each slice registers them at edge 10, with only this AND between.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    always_comb begin
      dsp_pos[slice] = '1;
      for (int field = 0; field < FIELDS; field++) begin
        dsp_pos[slice] = dsp_pos[slice] & record[field][slice][POSITIONS-1:0];
        dsp_summary[slice][field*POSITIONS +: POSITIONS] = record[field][slice][POSITIONS-1:0];
        dsp_pointer[slice][field*CHUNK_ADDR_W +: CHUNK_ADDR_W] = record[field][slice][POSITIONS +: CHUNK_ADDR_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_valid <= 1'b0;
      tw_valid <= '0;
    end else begin
      dsp_valid <= key_stage8;
      tw_valid <= table_stage8 ? select_bank : '0;
    end
  end

  // BANK ENTRY
  assign bank_entry = table_stage8 && (select_bank != '0);

  pcl_clock_gate u_entry_gate (
    .clk(clk),
    .enable(bank_entry),
    .test_enable(scan_en),
    .gclk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    tw_write <= tbl_write;
    tw_bank <= tbl_bank;
    tw_addr <= tbl_addr;
    tw_wdata <= tbl_wdata;
  end

  // BANK ANSWER
  // Only one table entry is in flight, so at most one slice answers.
  assign bank_ack = |tw_ack;

  always_comb begin
    bank_rdata = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (tw_ack[slice]) begin
        bank_rdata = bank_rdata | tw_rdata[slice];
      end
    end
  end

endmodule
