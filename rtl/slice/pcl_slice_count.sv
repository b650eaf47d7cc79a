// Count of set bits, saturated at three.
module pcl_slice_count #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] bits,
  output logic             two,     // at least two bits set
  output logic             three    // at least three bits set
);

  localparam int LEAVES = 2 ** $clog2(WIDTH);

  logic [1:0] level [LEAVES];

  function automatic logic [1:0] add(input logic [1:0] left, input logic [1:0] right);
    logic [2:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    add = sum[2] ? 2'd3 : sum[1:0];
  endfunction

  // Each pass halves the level in place, so the loops unroll into a balanced tree.
  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      level[leaf] = (leaf < WIDTH) ? {1'b0, bits[leaf]} : 2'd0;
    end
    for (int span = LEAVES; span > 1; span = span / 2) begin
      for (int node = 0; node < span / 2; node++) begin
        level[node] = add(level[2 * node], level[2 * node + 1]);
      end
    end
  end

  assign two = level[0][1];
  assign three = &level[0];

endmodule
