// Table command crossing from the APB clock to the core clock, with its answer crossing back.
module pcl_table_cdc
  import pcl_pkg::*;
#(
  /* verilator lint_off VARHIDDEN */
  parameter int SLICES = pcl_pkg::SLICES,
  /* verilator lint_on VARHIDDEN */
  localparam int TARGET_W = target_width(SLICES)
) (
  input  logic                clk,
  input  logic                pclk,
  input  logic                core_rst_n,              // rst_n in the core domain
  input  logic                core_crossing_rst_n_q,   // either reset in the core domain, registered
  input  logic                apb_crossing_rst_n_q,    // either reset in the APB domain, registered
  input  logic                scan_en,

  // APB SIDE
  input  logic                start,
  input  logic                command_write,
  input  logic [TARGET_W-1:0] command_target,
  input  logic [7:0]          command_addr,
  input  logic [7:0][31:0]    command_data,
  output logic                done,

  // CORE SIDE
  output logic                tbl_valid,
  output logic                tbl_write,
  output logic [TARGET_W-1:0] tbl_target,
  output logic [7:0]          tbl_addr,
  output logic [7:0][31:0]    tbl_wdata,
  input  logic                tbl_ack,
  input  logic [7:0][31:0]    tbl_rdata
);

  logic request;          // toggles once per command
  logic request_sync;
  logic request_seen;
  logic answer;           // copies request_seen when the command is done
  logic answer_sync;
  logic answer_seen;
  logic capture;
  logic load_data;

  // The crossing's registers take either reset from the registered copies, which change at a clock edge:
  // every register of a capture or of a read's answer then sees the same decision.

  // APB SIDE
  always_ff @(posedge pclk) begin
    if (!apb_crossing_rst_n_q) begin
      request <= 1'b0;
      answer_seen <= 1'b0;
    end else begin
      if (start) begin
        request <= !request;
      end
      answer_seen <= answer_sync;
    end
  end

  // The synchronisers have no clear: a reset of the minimum length flushes them with the cleared toggles.
  pcl_sync u_answer_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(answer),
    .q(answer_sync)
  );

  assign done = (answer_sync != answer_seen);

  // CORE SIDE
  pcl_sync u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_sync)
  );

  // A command still in the datapath when presetn alone falls keeps tbl_valid until its ack.
  // The next command waits for that ack, which copies the cleared request_seen and answers nothing.
  assign capture = core_crossing_rst_n_q && (request_sync != request_seen) && !tbl_valid;

  always_ff @(posedge clk) begin
    if (!core_crossing_rst_n_q) begin
      request_seen <= 1'b0;
      answer <= 1'b0;
    end else begin
      if (capture) begin
        request_seen <= request_sync;
      end
      if (tbl_ack) begin
        answer <= request_seen;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tbl_valid <= 1'b0;
    end else if (tbl_ack) begin
      tbl_valid <= 1'b0;
    end else if (capture) begin
      tbl_valid <= 1'b1;
    end
  end

  // HELD COMMAND
  always_ff @(posedge clk) begin
    if (capture) begin
      tbl_write <= command_write;
      tbl_target <= command_target;
      tbl_addr <= command_addr;
    end
  end

  // The same words hold the write data and then the read data that the APB side copies.
  assign load_data = capture || (tbl_ack && !tbl_write);

  for (genvar index = 0; index < 8; index++) begin : g_data
    logic        gated_clk;
    logic [31:0] value;

    pcl_clock_gate u_gate (
      .clk(clk),
      .enable(load_data),
      .test_enable(scan_en),
      .gclk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= capture ? command_data[index] : tbl_rdata[index];
    end

    assign tbl_wdata[index] = value;
  end

endmodule
