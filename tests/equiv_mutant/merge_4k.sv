// Hit merge with the 4K top's eight slices.
module merge_4k
  import pcl_pkg::*;
#(
  /* verilator lint_off VARHIDDEN */
  localparam int SLICES = 8,
  /* verilator lint_on VARHIDDEN */
  localparam int MATCH_W = match_rule_width(SLICES)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [SLICES-1:0]             hit_valid,
  output logic [SLICES-1:0]             hit_ready,
  input  logic [SLICES-1:0][RULE_W-1:0] hit_rule,
  input  logic [SLICES-1:0]             hit_any,
  input  logic [SLICES-1:0]             hit_last,
  input  logic [TAG_W-1:0]              tag_head,
  output logic                          tag_pop,
  output logic                          match_valid,
  input  logic                          match_ready,
  output logic [TAG_W-1:0]              match_tag,
  output logic [MATCH_W-1:0]            match_rule,
  output logic                          match_hit,
  output logic                          match_last,
  output logic                          evt_hit_beat,
  output logic                          evt_nomatch
);

  pcl_merge #(
    .SLICES(SLICES)
  ) u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_rule(hit_rule),
    .hit_any(hit_any),
    .hit_last(hit_last),
    .tag_head(tag_head),
    .tag_pop(tag_pop),
    .match_valid(match_valid),
    .match_ready(match_ready),
    .match_tag(match_tag),
    .match_rule(match_rule),
    .match_hit(match_hit),
    .match_last(match_last),
    .evt_hit_beat(evt_hit_beat),
    .evt_nomatch(evt_nomatch)
  );

endmodule
