// AND of the five field chunks of every lane.
module pcl_slice_and_tree
  import pcl_pkg::*;
#(
  localparam int READS = LANES * FIELDS
) (
  input  logic [READS-1:0][CHUNK_W-1:0] operand,
  input  logic [LANES-1:0]              lane_valid,
  output logic [LANES-1:0][CHUNK_W-1:0] hits
);

  // Lanes that the pass leaves unused hold stale operands, so they are masked.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      hits[lane] = {CHUNK_W{lane_valid[lane]}};
      for (int field = 0; field < FIELDS; field++) begin
        hits[lane] = hits[lane] & operand[lane * FIELDS + field];
      end
    end
  end

endmodule
