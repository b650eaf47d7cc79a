// Merge of the slices' hits into one match stream in rule order.
module pcl_merge
  import pcl_pkg::*;
#(
  /* verilator lint_off VARHIDDEN */
  parameter int SLICES = pcl_pkg::SLICES,
  /* verilator lint_on VARHIDDEN */
  localparam int SLICE_W = $clog2(SLICES),
  localparam int MATCH_W = match_rule_width(SLICES)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // SLICE HITS
  input  logic [SLICES-1:0]             hit_valid,
  output logic [SLICES-1:0]             hit_ready,
  input  logic [SLICES-1:0][RULE_W-1:0] hit_rule,
  input  logic [SLICES-1:0]             hit_any,
  input  logic [SLICES-1:0]             hit_last,

  // TAGS
  input  logic [TAG_W-1:0]              tag_head,
  output logic                          tag_pop,

  // MATCH STREAM
  output logic                          match_valid,
  input  logic                          match_ready,
  output logic [TAG_W-1:0]              match_tag,
  output logic [MATCH_W-1:0]            match_rule,
  output logic                          match_hit,
  output logic                          match_last,

  // EVENTS
  output logic                          evt_hit_beat,
  output logic                          evt_nomatch
);

  logic [SLICES-1:0]             head_valid;
  logic [SLICES-1:0][RULE_W-1:0] head_rule;
  logic [SLICES-1:0]             head_any;
  logic [SLICES-1:0]             head_last;
  logic [SLICES-1:0]             pop;

  logic [SLICES-1:0]             finished;     // slice has given its last entry of this lookup
  logic [SLICES-1:0]             known;
  logic [SLICES-1:0]             later_known;  // every later slice shows its entry
  logic [SLICES-1:0]             clear;
  logic [SLICES-1:0]             hit;
  logic [SLICES-1:0]             select;
  logic [SLICES-1:0]             from_select;  // at or before the selected slice
  logic [SLICES-1:0]             ready;
  logic                          no_match;
  logic                          emit;
  logic                          last;
  logic                          accept;

  logic [MATCH_W-1:0]            beat_rule;
  logic                          skid_valid;
  logic [TAG_W-1:0]              skid_tag;
  logic [MATCH_W-1:0]            skid_rule;
  logic                          skid_hit;
  logic                          skid_last;
  logic                          out_load;

  // SLICE HEADS
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_head
    pcl_hit_buffer u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .hit_valid(hit_valid[slice]),
      .hit_ready(hit_ready[slice]),
      .hit_rule(hit_rule[slice]),
      .hit_any(hit_any[slice]),
      .hit_last(hit_last[slice]),
      .head_valid(head_valid[slice]),
      .head_rule(head_rule[slice]),
      .head_any(head_any[slice]),
      .head_last(head_last[slice]),
      .pop(pop[slice])
    );
  end

  // SELECTION
  // The heads of finished slices already belong to the next lookup and are ignored.
  assign known = finished | head_valid;
  assign clear = finished | (head_valid & ~head_any);
  assign hit = ~finished & head_valid & head_any;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      select[slice] = hit[slice];
      later_known[slice] = 1'b1;
      for (int other = 0; other < SLICES; other++) begin
        if (other < slice) begin
          select[slice] = select[slice] & clear[other];
        end
        if (other > slice) begin
          later_known[slice] = later_known[slice] & known[other];
        end
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      ready[slice] = select[slice] & (~head_last[slice] | later_known[slice]);
      from_select[slice] = 1'b0;
      for (int other = slice; other < SLICES; other++) begin
        from_select[slice] = from_select[slice] | select[other];
      end
    end
  end

  // A slice's last hit closes the lookup only when every later slice shows its no-hit entry.
  always_comb begin
    last = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (select[slice] && head_last[slice]) begin
        last = 1'b1;
        for (int other = slice + 1; other < SLICES; other++) begin
          last = last & clear[other];
        end
      end
    end
  end

  assign no_match = &clear;
  assign accept = !skid_valid;
  assign emit = accept && (no_match || (ready != '0));

  // HEAD RELEASE
  assign pop = (emit ? ~finished : '0) & (from_select | {SLICES{last || no_match}});
  assign tag_pop = emit && (last || no_match);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= '0;
    end else if (emit) begin
      if (last || no_match) begin
        finished <= '0;
      end else begin
        finished <= finished | (from_select & ~select) | (select & head_last);
      end
    end
  end

  // BEAT
  always_comb begin
    beat_rule = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (select[slice]) begin
        beat_rule = beat_rule | {SLICE_W'(slice), head_rule[slice]};
      end
    end
  end

  // OUTPUT REGISTER
  // A skid register takes the beat while the output is held, so match_ready reaches the output register and never the merge.
  assign out_load = !match_valid || match_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        match_valid <= skid_valid || emit;
      end
      skid_valid <= !out_load && (skid_valid || emit);
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      match_tag <= skid_valid ? skid_tag : tag_head;
      match_rule <= skid_valid ? skid_rule : beat_rule;
      match_hit <= skid_valid ? skid_hit : !no_match;
      match_last <= skid_valid ? skid_last : (last || no_match);
    end
    if (emit) begin
      skid_tag <= tag_head;
      skid_rule <= beat_rule;
      skid_hit <= !no_match;
      skid_last <= last || no_match;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_hit_beat <= 1'b0;
      evt_nomatch <= 1'b0;
    end else begin
      evt_hit_beat <= match_valid && match_ready && match_hit;
      evt_nomatch <= match_valid && match_ready && !match_hit;
    end
  end

endmodule
