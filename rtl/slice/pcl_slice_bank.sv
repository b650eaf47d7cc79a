// Chunk bank with its read data register.
module pcl_slice_bank
  import pcl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // ACCESS
  input  logic                   ce,
  input  logic                   we,
  input  logic [BANK_ADDR_W-1:0] address,
  input  logic [CHUNK_W-1:0]     wdata,
  output logic [CHUNK_W-1:0]     data,

  // BIST
  input  logic                   bist_active,
  input  logic                   bist_ce,
  input  logic                   bist_we,
  input  logic [BANK_ADDR_W-1:0] bist_addr,
  input  logic                   bist_data,
  input  logic                   bist_check,
  input  logic                   bist_expect,
  input  logic                   bist_inject,
  output logic                   bist_fail
);

  logic [CHUNK_W-1:0] rdata;

  // MACRO
  pcl_sram #(
    .WORDS(256),
    .BITS(CHUNK_W)
  ) u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .ce(ce),
    .we(we),
    .addr(address),
    .wdata(wdata),
    .rdata(rdata),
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

  // READ REGISTER
  // The register loads every cycle, since the macro holds its output between reads.
  always_ff @(posedge clk) begin
    data <= rdata;
  end

endmodule
