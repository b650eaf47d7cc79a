// Protocol byte held back to meet the intervals of the range fields.
module pcl_proto_delay
  import pcl_pkg::*;
(
  input  logic               clk,
  input  logic [PROTO_W-1:0] proto,
  input  logic               key_stage1,
  input  logic               key_stage3,
  input  logic               key_stage5,
  output logic [PROTO_W-1:0] proto_aligned
);

  logic [PROTO_W-1:0] proto2;
  logic [PROTO_W-1:0] proto4;

  // COPIES AT EDGES 2, 4 AND 6
  always_ff @(posedge clk) begin
    if (key_stage1) begin
      proto2 <= proto;
    end
    if (key_stage3) begin
      proto4 <= proto2;
    end
    if (key_stage5) begin
      proto_aligned <= proto4;
    end
  end

endmodule
