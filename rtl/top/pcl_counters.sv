// Event counters on the core clock and their snapshot for the APB clock.
module pcl_counters (
  input  logic             clk,
  input  logic             pclk,
  input  logic             rst_n,                 // rst_n in the core domain
  input  logic             core_crossing_rst_n,   // either reset in the core domain
  input  logic             apb_crossing_rst_n,    // either reset in the APB domain
  input  logic             scan_en,

  // EVENTS
  input  logic             evt_lookup,
  input  logic             evt_hit_beat,
  input  logic             evt_nomatch,
  input  logic [3:0]       evt_extra,
  input  logic             evt_intake_stall,
  input  logic             evt_credit_stall,

  // SNAPSHOT
  input  logic             snap_start,
  output logic             snap_done,
  output logic [5:0][31:0] snapshot
);

  logic [5:0][2:0]  increment;
  logic [5:0][31:0] counters;
  logic [5:0][31:0] held;

  logic request;        // toggles once per snapshot request
  logic request_sync;
  logic request_seen;   // also the answer to the APB side
  logic answer_sync;
  logic answer_seen;
  logic capture;

  // EVENT REGISTERS
  // The events are registered first to keep the datapath's event logic off the adders.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[0] <= {2'd0, evt_lookup};
      increment[1] <= {2'd0, evt_hit_beat};
      increment[2] <= {2'd0, evt_nomatch};
      increment[3] <= 3'(evt_extra[0]) + 3'(evt_extra[1]) + 3'(evt_extra[2]) + 3'(evt_extra[3]);
      increment[4] <= {2'd0, evt_intake_stall};
      increment[5] <= {2'd0, evt_credit_stall};
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counters <= '0;
    end else begin
      for (int index = 0; index < 6; index++) begin
        counters[index] <= counters[index] + 32'(increment[index]);
      end
    end
  end

  // REQUEST FROM APB
  always_ff @(posedge pclk) begin
    if (!apb_crossing_rst_n) begin
      request <= 1'b0;
      answer_seen <= 1'b0;
    end else begin
      if (snap_start) begin
        request <= !request;
      end
      answer_seen <= answer_sync;
    end
  end

  // The synchronisers have no clear: a reset of the minimum length flushes them with the cleared toggles.
  pcl_sync u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_sync)
  );

  // CORE COPY
  assign capture = core_crossing_rst_n && (request_sync != request_seen);

  always_ff @(posedge clk) begin
    if (!core_crossing_rst_n) begin
      request_seen <= 1'b0;
    end else if (capture) begin
      request_seen <= request_sync;
    end
  end

  for (genvar index = 0; index < 6; index++) begin : g_held
    logic        gated_clk;
    logic [31:0] value;

    pcl_clock_gate u_gate (
      .clk(clk),
      .enable(capture),
      .test_enable(scan_en),
      .gclk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= counters[index];
    end

    assign held[index] = value;
  end

  // APB COPY
  pcl_sync u_answer_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(request_seen),
    .q(answer_sync)
  );

  assign snap_done = (answer_sync != answer_seen);

  for (genvar index = 0; index < 6; index++) begin : g_snapshot
    logic        gated_clk;
    logic [31:0] value;

    pcl_clock_gate u_gate (
      .clk(pclk),
      .enable(snap_done),
      .test_enable(scan_en),
      .gclk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= held[index];
    end

    assign snapshot[index] = value;
  end

endmodule
