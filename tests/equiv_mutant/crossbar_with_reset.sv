// Slice crossbar behind the top's core reset synchroniser.
module crossbar_with_reset
  import pcl_pkg::*;
#(
  localparam int READS = LANES * FIELDS
) (
  input  logic                          clk,
  input  logic                          arst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [READS-1:0]              grant_valid,
  input  logic [READS-1:0][2:0]         grant_bank,
  input  logic                          grant_end,
  input  logic [LANES-1:0]              grant_lane_valid,
  input  logic [LANES-1:0][2:0]         grant_lane_pos,
  input  logic                          grant_final,
  input  logic [BANKS-1:0][CHUNK_W-1:0] bank_data,
  output logic [READS-1:0][CHUNK_W-1:0] operand,
  output logic                          capture,
  output logic [LANES-1:0]              capture_lane_valid,
  output logic [LANES-1:0][2:0]         capture_lane_pos,
  output logic                          capture_final
);

  logic rst_n;

  pcl_reset_sync u_reset_sync (
    .clk(clk),
    .arst_n(arst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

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

endmodule
