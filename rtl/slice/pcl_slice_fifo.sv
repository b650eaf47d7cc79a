// First-in first-out queue whose head is a register.
module pcl_slice_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             room          // a push fits whether or not the head is popped
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_W = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_W = $clog2(STORE + 1);

  logic [WIDTH-1:0]     store [STORE];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [COUNT_W-1:0]   store_count;

  logic             head_take;
  logic             from_store;
  logic             push_to_head;
  logic             push_to_store;
  logic             head_load;
  logic [WIDTH-1:0] head_next;
  logic [STORE-1:0] write_entry;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    advance = (pointer == POINTER_W'(STORE - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // CONTROL
  assign head_take = pop | !head_valid;
  assign from_store = head_take & (store_count != '0);
  assign push_to_head = push & head_take & (store_count == '0);
  assign push_to_store = push & !push_to_head;
  assign head_load = from_store | push_to_head;

  always_comb begin
    head_next = push_data;
    for (int entry = 0; entry < STORE; entry++) begin
      if (from_store && read_pointer == POINTER_W'(entry)) begin
        head_next = store[entry];
      end
    end
  end

  assign room = !head_valid | (store_count != COUNT_W'(STORE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      store_count <= '0;
    end else begin
      if (head_take) begin
        head_valid <= from_store | push;
      end
      if (from_store) begin
        read_pointer <= advance(read_pointer);
      end
      if (push_to_store) begin
        write_pointer <= advance(write_pointer);
      end
      store_count <= store_count + COUNT_W'(push_to_store) - COUNT_W'(from_store);
    end
  end

  // ENTRY SELECT
  always_comb begin
    for (int entry = 0; entry < STORE; entry++) begin
      write_entry[entry] = push_to_store & (write_pointer == POINTER_W'(entry));
    end
  end

  // STORAGE
  if (WIDTH >= 16) begin : g_gated
    logic head_clock;

    pcl_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_load),
      .test_enable(scan_en),
      .gclk(head_clock)
    );

    always_ff @(posedge head_clock) begin
      head_data <= head_next;
    end

    for (genvar entry = 0; entry < STORE; entry++) begin : g_entry
      logic             entry_clock;
      logic [WIDTH-1:0] entry_data;

      pcl_clock_gate u_gate (
        .clk(clk),
        .enable(write_entry[entry]),
        .test_enable(scan_en),
        .gclk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_data <= push_data;
      end

      assign store[entry] = entry_data;
    end
  end else begin : g_enabled
    always_ff @(posedge clk) begin
      if (head_load) begin
        head_data <= head_next;
      end
    end

    for (genvar entry = 0; entry < STORE; entry++) begin : g_entry
      logic [WIDTH-1:0] entry_data;

      always_ff @(posedge clk) begin
        if (write_entry[entry]) begin
          entry_data <= push_data;
        end
      end

      assign store[entry] = entry_data;
    end
  end

endmodule
