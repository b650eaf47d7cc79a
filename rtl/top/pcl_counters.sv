// Event counters on the core clock and their snapshot for the APB clock.
module pcl_counters
  import pcl_pkg::*;
#(
  /* verilator lint_off VARHIDDEN */
  parameter int SLICES = pcl_pkg::SLICES,
  /* verilator lint_on VARHIDDEN */
  localparam int INCREMENT_W = $clog2(SLICES + 1)
) (
  input  logic              clk,
  input  logic              pclk,
  input  logic              rst_n,                // rst_n in the core domain
  input  logic              core_crossing_rst_n_q,  // either reset in the core domain, registered
  input  logic              apb_crossing_rst_n,     // either reset in the APB domain
  input  logic              apb_crossing_rst_n_q,   // either reset in the APB domain, registered
  input  logic              scan_en,

  // EVENTS
  input  logic              evt_lookup,
  input  logic              evt_hit_beat,
  input  logic              evt_nomatch,
  input  logic [SLICES-1:0] evt_extra,
  input  logic              evt_intake_stall,
  input  logic              evt_credit_stall,

  // SNAPSHOT
  input  logic              snap_start,
  output logic              snap_done,
  output logic [5:0][31:0]  snapshot
);

  localparam int PARTS = 4;
  localparam int PART_W = 8;

  logic [5:0][INCREMENT_W-1:0]       increment;
  logic [INCREMENT_W-1:0]            extra_count;
  logic [5:0][PARTS-1:0][PART_W-1:0] part;
  logic [5:0][PARTS-1:1]             carry;    // carry into a part, not yet added to it
  logic [5:0][31:0]                  held;

  logic             request;        // toggles once per snapshot request
  logic             request_sync;
  logic             request_seen;
  logic             answer_sync;
  logic             answer_seen;
  logic             capture;
  logic [PARTS-1:1] capture_part;   // part k is copied k edges after part 0
  logic [PARTS-1:0] copy;
  logic             answer;         // request_seen once every part is held

  // EVENT REGISTERS
  // The events are registered first to keep the datapath's event logic off the adders.
  always_comb begin
    extra_count = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      extra_count = extra_count + INCREMENT_W'(evt_extra[slice]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[0] <= INCREMENT_W'(evt_lookup);
      increment[1] <= INCREMENT_W'(evt_hit_beat);
      increment[2] <= INCREMENT_W'(evt_nomatch);
      increment[3] <= extra_count;
      increment[4] <= INCREMENT_W'(evt_intake_stall);
      increment[5] <= INCREMENT_W'(evt_credit_stall);
    end
  end

  // COUNTERS
  // Each counter is split into bytes with registered carries, so no add is wider than 8 bits. Byte k taken
  // k edges after byte 0 gives, with byte 0, the exact count at the edge of byte 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part <= '0;
      carry <= '0;
    end else begin
      for (int index = 0; index < 6; index++) begin
        {carry[index][1], part[index][0]} <= (PART_W+1)'(part[index][0]) + (PART_W+1)'(increment[index]);
        for (int k = 1; k < PARTS - 1; k++) begin
          {carry[index][k+1], part[index][k]} <= (PART_W+1)'(part[index][k]) + (PART_W+1)'(carry[index][k]);
        end
        part[index][PARTS-1] <= part[index][PARTS-1] + PART_W'(carry[index][PARTS-1]);
      end
    end
  end

  // REQUEST FROM APB
  // The request toggle leaves reset with the APB slave, which starts a SNAP at its first access edge. The
  // answer's copy and the core's end take the registered copies, which change at a clock edge, so that
  // every register of a capture sees the same decision, and no cleared copy answers the slave early.
  always_ff @(posedge pclk) begin
    if (!apb_crossing_rst_n) begin
      request <= 1'b0;
    end else if (snap_start) begin
      request <= !request;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_crossing_rst_n_q) begin
      answer_seen <= 1'b0;
    end else begin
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
  assign capture = core_crossing_rst_n_q && (request_sync != request_seen);

  always_ff @(posedge clk) begin
    if (!core_crossing_rst_n_q) begin
      request_seen <= 1'b0;
      capture_part <= '0;
      answer <= 1'b0;
    end else begin
      if (capture) begin
        request_seen <= request_sync;
      end
      capture_part <= {capture_part[PARTS-2:1], capture};
      if (capture_part[PARTS-1]) begin
        answer <= request_seen;
      end
    end
  end

  assign copy = {capture_part, capture};

  for (genvar k = 0; k < PARTS; k++) begin : g_held
    logic                   gated_clk;
    logic [5:0][PART_W-1:0] value;

    pcl_clock_gate u_gate (
      .clk(clk),
      .enable(copy[k]),
      .test_enable(scan_en),
      .gclk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int index = 0; index < 6; index++) begin
        value[index] <= part[index][k];
      end
    end

    for (genvar index = 0; index < 6; index++) begin : g_counter
      assign held[index][k*PART_W +: PART_W] = value[index];
    end
  end

  // APB COPY
  pcl_sync u_answer_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(answer),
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
