// Behavioural model shared by the fakeram macro types.
module pcl_fakeram_model #(
  parameter int WORDS = 256,
  parameter int BITS = 64,
  localparam int AW = $clog2(WORDS)
) (
  input  logic            clk,
  input  logic            ce_in,
  input  logic            we_in,
  input  logic [AW-1:0]   addr_in,
  input  logic [BITS-1:0] wd_in,
  output logic [BITS-1:0] rd_out
);

  logic [BITS-1:0] mem [WORDS];

  // A write replaces the word, and its read data is unknown.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
