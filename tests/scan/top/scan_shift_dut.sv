`timescale 1ns/1ps

`ifndef PCL_TOP
`define PCL_TOP malinau_pcl
`endif

module scan_shift_dut #(
  parameter int CHAINS = 9
) (
  input  logic              clk,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  // Both clocks at the shift period, functional inputs idle and resets released
  `PCL_TOP u_top (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(clk),
    .presetn(1'b1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(1'b0),
    .mbist_done(),
    .mbist_fail(),
    .key_valid(1'b0),
    .key_data(104'd0),
    .key_tag(16'd0),
    .key_ready(),
    .match_ready(1'b0),
    .match_valid(),
    .match_tag(),
    .match_rule(),
    .match_hit(),
    .match_last(),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(1'b0),
    .apb_addr(12'd0),
    .apb_wdata(32'd0),
    .apb_rdata(),
    .apb_ready(),
    .apb_slverr()
  );

endmodule
