// Two-entry buffer that registers the head of one slice's hit FIFO.
module pcl_hit_buffer
  import pcl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // SLICE SIDE
  input  logic              hit_valid,
  output logic              hit_ready,
  input  logic [RULE_W-1:0] hit_rule,
  input  logic              hit_any,
  input  logic              hit_last,

  // MERGE SIDE
  output logic              head_valid,
  output logic [RULE_W-1:0] head_rule,
  output logic              head_any,
  output logic              head_last,
  input  logic              pop
);

  logic              spare_valid;
  logic [RULE_W-1:0] spare_rule;
  logic              spare_any;
  logic              spare_last;
  logic              push;
  logic              head_free;
  logic              spare_next;

  assign push = hit_valid && hit_ready;
  assign head_free = !head_valid || pop;
  assign spare_next = head_free ? (spare_valid && push) : (spare_valid || push);

  // OCCUPANCY
  // hit_ready is the registered inverse of the spare entry's valid, so a push always finds room.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      hit_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid || push;
      end
      spare_valid <= spare_next;
      hit_ready <= !spare_next;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_rule <= spare_valid ? spare_rule : hit_rule;
      head_any <= spare_valid ? spare_any : hit_any;
      head_last <= spare_valid ? spare_last : hit_last;
    end
    if (push) begin
      spare_rule <= hit_rule;
      spare_any <= hit_any;
      spare_last <= hit_last;
    end
  end

endmodule
