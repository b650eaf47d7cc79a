// Response to a table access once its bank has been written or read.
module pcl_slice_table
  import pcl_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // ACCESS
  input  logic                          access_valid,
  input  logic                          access_write,
  input  logic [2:0]                    access_bank,

  // BANK DATA
  input  logic [BANKS-1:0][CHUNK_W-1:0] bank_data,

  // RESPONSE
  output logic                          tw_ack,
  output logic [CHUNK_W-1:0]            tw_rdata
);

  logic       macro_valid;
  logic       macro_write;
  logic [2:0] macro_bank;
  logic       data_valid;
  logic       data_write;
  logic [2:0] data_bank;

  // ACCESS PIPELINE
  // The bank is accessed in the cycle after the access stage, and its read register holds the word one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
      tw_ack <= 1'b0;
    end else begin
      macro_valid <= access_valid;
      data_valid <= macro_valid;
      tw_ack <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_write <= access_write;
    macro_bank <= access_bank;
    data_write <= macro_write;
    data_bank <= macro_bank;
  end

  // READ DATA
  logic data_clock;

  pcl_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_valid),
    .test_enable(scan_en),
    .gclk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    tw_rdata <= data_write ? '0 : bank_data[data_bank];
  end

endmodule
