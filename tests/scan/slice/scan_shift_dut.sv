`timescale 1ns/1ps

module scan_shift_dut #(
  parameter int CHAINS = 2
) (
  input  logic              clk,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  // Functional inputs idle and reset released
  pcl_slice u_slice (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(1'b0),
    .mbist_inject(8'd0),
    .mbist_done(),
    .mbist_fail(),
    .dsp_valid(1'b0),
    .dsp_pointer(55'd0),
    .dsp_pos(8'd0),
    .dsp_summary(40'd0),
    .dsp_credit(),
    .hit_ready(1'b0),
    .hit_valid(),
    .hit_any(),
    .hit_last(),
    .hit_rule(),
    .stat_extra(),
    .tw_valid(1'b0),
    .tw_write(1'b0),
    .tw_addr(8'd0),
    .tw_bank(3'd0),
    .tw_wdata(64'd0),
    .tw_ack(),
    .tw_rdata()
  );

endmodule
