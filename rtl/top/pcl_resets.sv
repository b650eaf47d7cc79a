// Reset synchronisers for both resets in both clock domains.
module pcl_resets (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,
  output logic clk_rst_n,            // rst_n in the core domain
  output logic pclk_rst_n,           // rst_n in the APB domain
  output logic pclk_presetn,         // presetn in the APB domain
  output logic clk_crossing_rst_n,   // either reset, core domain
  output logic pclk_crossing_rst_n   // either reset, APB domain
);

  logic clk_presetn;

  // CORE DOMAIN
  pcl_reset_sync u_clk_rst_sync (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(clk_rst_n)
  );

  pcl_reset_sync u_clk_presetn_sync (
    .clk(clk),
    .arst_n(presetn),
    .test_mode(test_mode),
    .rst_n_out(clk_presetn)
  );

  // APB DOMAIN
  pcl_reset_sync u_pclk_rst_sync (
    .clk(pclk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(pclk_rst_n)
  );

  pcl_reset_sync u_pclk_presetn_sync (
    .clk(pclk),
    .arst_n(presetn),
    .test_mode(test_mode),
    .rst_n_out(pclk_presetn)
  );

  // CROSSING RESETS
  // Both ends of each crossing are held by either reset, so that no toggle survives a reset of the other side.
  assign clk_crossing_rst_n = clk_rst_n & clk_presetn;
  assign pclk_crossing_rst_n = pclk_rst_n & pclk_presetn;

endmodule
