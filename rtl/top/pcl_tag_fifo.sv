// Tags of the lookups in flight, in key order.
module pcl_tag_fifo
  import pcl_pkg::*;
#(
  parameter int DEPTH = 16,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pending,   // a key is taken and its push comes at the next edge
  input  logic             push,
  input  logic [TAG_W-1:0] push_tag,
  input  logic             pop,
  output logic [TAG_W-1:0] head,
  output logic             room      // a key can be taken after the pending pushes
);

  logic [AW-1:0]    write_pointer;
  logic [AW-1:0]    read_pointer;
  logic [AW:0]      count;
  logic [TAG_W-1:0] stored [DEPTH];

  // ENTRIES
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             gated_clk;
    logic [TAG_W-1:0] value;

    pcl_clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_pointer == AW'(index))),
      .test_enable(scan_en),
      .gclk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= push_tag;
    end

    assign stored[index] = value;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (AW+1)'(push) - (AW+1)'(pop);
    end
  end

  assign head = stored[read_pointer];
  assign room = (count + (AW+1)'(push) + (AW+1)'(pending)) < (AW+1)'(DEPTH);

endmodule
