// Two-entry buffer that registers the head of one slice's hit FIFO.
module pcl_hit_buffer
  import pcl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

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

  localparam int ENTRY_W = RULE_W + 2;

  logic                  push;
  logic                  take;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  write_pointer;
  logic                  read_pointer;
  logic [ENTRY_W-1:0]    entry [2];
  logic [ENTRY_W-1:0]    head;

  assign push = hit_valid && hit_ready;
  assign take = pop && head_valid;
  assign count_next = count + 2'(push) - 2'(take);

  // OCCUPANCY
  // hit_ready is registered and low once both entries are taken, so a push always finds room.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      head_valid <= 1'b0;
      hit_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (take) begin
        read_pointer <= !read_pointer;
      end
      head_valid <= (count_next != 2'd0);
      hit_ready <= (count_next != 2'd2);
    end
  end

  // ENTRIES
  // The slice's outputs reach the entry registers by wire alone, because each entry loads behind its
  // own clock gate and the choice of entry moves to the merge side.
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic               gated_clk;
    logic [ENTRY_W-1:0] value;

    pcl_clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_pointer == 1'(index))),
      .test_enable(scan_en),
      .gclk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= {hit_rule, hit_any, hit_last};
    end

    assign entry[index] = value;
  end

  assign head = read_pointer ? entry[1] : entry[0];
  assign head_rule = head[ENTRY_W-1:2];
  assign head_any = head[1];
  assign head_last = head[0];

endmodule
