// Reset synchronisers for both resets in both clock domains.
module pcl_resets (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,
  output logic clk_rst_n,              // rst_n in the core domain
  output logic pclk_rst_n,             // rst_n in the APB domain
  output logic pclk_presetn,           // presetn in the APB domain
  output logic pclk_crossing_rst_n,    // either reset, APB domain
  output logic clk_crossing_rst_n_q,   // either reset, core domain, registered
  output logic pclk_rst_n_q,           // rst_n in the APB domain, registered
  output logic pclk_presetn_q,         // presetn in the APB domain, registered
  output logic pclk_crossing_rst_n_q   // either reset, APB domain, registered
);

  logic clk_presetn;   // presetn in the core domain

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

  // REGISTERED COPIES
  // A synchroniser's output falls as soon as its reset is asserted, at any point of a cycle, and reaches its
  // loads at different times. A load that spans several registers, or that decides for registers which the
  // reset does not clear, takes its reset term from these copies instead, which change at a clock edge, so
  // that every register of the load sees the same decision. They follow the synchronisers by one edge, and
  // the copy's flop has the rest of its cycle to settle before the loads that it qualifies.
  always_ff @(posedge clk) begin
    if (!clk_rst_n || !clk_presetn) begin
      clk_crossing_rst_n_q <= 1'b0;
    end else begin
      clk_crossing_rst_n_q <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      pclk_rst_n_q <= 1'b0;
    end else begin
      pclk_rst_n_q <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_presetn) begin
      pclk_presetn_q <= 1'b0;
    end else begin
      pclk_presetn_q <= 1'b1;
    end
  end

  // CROSSING RESETS
  // Both ends of each crossing are held by either reset, so that no toggle survives a reset of the other side.
  assign pclk_crossing_rst_n = pclk_rst_n & pclk_presetn;
  assign pclk_crossing_rst_n_q = pclk_rst_n_q & pclk_presetn_q;

endmodule
