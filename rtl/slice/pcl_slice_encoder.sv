// Multi-hit encoder that sends every hit of a lookup, lowest rule first.
module pcl_slice_encoder
  import pcl_pkg::*;
#(
  parameter int PASS_SLOTS = 5
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // PASS RESULTS
  input  logic                          capture,
  input  logic [LANES-1:0][CHUNK_W-1:0] hits,
  input  logic [LANES-1:0][2:0]         lane_pos,
  input  logic                          final_pass,     // last pass of its lookup
  output logic                          release_pass,

  // HIT FIFO
  input  logic                          room,
  output logic                          push,
  output logic [RULE_W-1:0]             push_rule,
  output logic                          push_any,
  output logic                          push_last
);

  localparam int HIT_W = LANES * CHUNK_W;
  localparam int GROUPS = HIT_W / 8;
  localparam int RECORD_W = 1 + 3 * LANES + HIT_W;
  localparam int STORE = PASS_SLOTS - 1;
  localparam int POINTER_W = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_W = $clog2(STORE + 1);

  // Pass record: {final, lane positions, hit bits}
  logic [RECORD_W-1:0]    record;
  logic [RECORD_W-1:0]    store [STORE];
  logic [POINTER_W-1:0]   read_pointer;
  logic [POINTER_W-1:0]   write_pointer;
  logic [COUNT_W-1:0]     store_count;
  logic [STORE-1:0]       write_entry;

  logic [HIT_W-1:0]       vector;
  logic [LANES-1:0][2:0]  vector_pos;
  logic                   vector_final;
  logic                   vector_valid;
  logic                   vector_first;  // first cycle of this pass in the encoder
  logic                   any_flag;      // at least one hit left, valid after the first cycle
  logic                   multi_flag;    // at least two hits left, valid after the first cycle
  logic                   held_valid;
  logic [RULE_W-1:0]      held_rule;

  logic                   active;
  logic                   pass_done;
  logic                   vector_take;
  logic                   from_store;
  logic                   capture_to_vector;
  logic                   capture_to_store;
  logic                   vector_load;
  logic [RECORD_W-1:0]    next_record;

  logic [GROUPS-1:0]      group_any;     // hits of the vector by group of eight bits
  logic [GROUPS-1:0]      group_two;
  logic [GROUPS-1:0]      group_three;
  logic [GROUPS-1:0]      next_any;
  logic [GROUPS-1:0]      next_two;
  logic [GROUPS-1:0]      next_three;
  logic [GROUPS-1:0]      group_four;
  logic [GROUPS-1:0]      lowest_group;
  logic                   groups_two;
  logic                   groups_three;

  logic                   candidate;     // at least one hit in the vector
  logic                   two;           // at least two
  logic                   three;         // at least three
  logic [HIT_W-1:0]       lowest;
  logic [LANES-1:0]       lane_any;
  logic [5:0]             lowest_bit;
  logic [2:0]             lowest_pos;
  logic [RULE_W-1:0]      candidate_rule;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    advance = (pointer == POINTER_W'(STORE - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // PASS STORE
  // The scheduler issues a pass only while a slot is free, so a captured pass always finds room here.
  assign record = {final_pass, lane_pos, hits};
  assign vector_take = !vector_valid | pass_done;
  assign from_store = vector_take & (store_count != '0);
  assign capture_to_vector = capture & vector_take & (store_count == '0);
  assign capture_to_store = capture & !capture_to_vector;
  assign vector_load = from_store | capture_to_vector;

  always_comb begin
    next_record = record;
    for (int entry = 0; entry < STORE; entry++) begin
      if (from_store && read_pointer == POINTER_W'(entry)) begin
        next_record = store[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      store_count <= '0;
    end else begin
      if (from_store) begin
        read_pointer <= advance(read_pointer);
      end
      if (capture_to_store) begin
        write_pointer <= advance(write_pointer);
      end
      store_count <= store_count + COUNT_W'(capture_to_store) - COUNT_W'(from_store);
    end
  end

  always_comb begin
    for (int entry = 0; entry < STORE; entry++) begin
      write_entry[entry] = capture_to_store & (write_pointer == POINTER_W'(entry));
    end
  end

  for (genvar entry = 0; entry < STORE; entry++) begin : g_entry
    logic                entry_clock;
    logic [RECORD_W-1:0] entry_data;

    pcl_clock_gate u_gate (
      .clk(clk),
      .enable(write_entry[entry]),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= record;
    end

    assign store[entry] = entry_data;
  end

  // GROUP COUNTS
  // Each group of eight bits keeps registered flags for one, two and three hits, so that the counts
  // over the whole vector start from 24 flags instead of 192 bits.
  function automatic logic [3:0] count_group(input logic [7:0] bits);
    count_group = '0;
    for (int index = 0; index < 8; index++) begin
      count_group = count_group + 4'(bits[index]);
    end
  endfunction

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [3:0] loaded;
      loaded = count_group(next_record[8 * group +: 8]);
      next_any[group] = loaded != '0;
      next_two[group] = loaded >= 4'd2;
      next_three[group] = loaded >= 4'd3;
      group_four[group] = count_group(vector[8 * group +: 8]) >= 4'd4;
    end
  end

  pcl_slice_count #(
    .WIDTH(GROUPS)
  ) u_count (
    .bits(group_any),
    .two(groups_two),
    .three(groups_three)
  );

  assign candidate = |group_any;
  assign two = groups_two | (|group_two);
  assign three = groups_three | (|group_three) | (groups_two & (|group_two));

  // LOWEST HIT
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      lowest_group[group] = group_any[group] & ((group_any & GROUPS'((1 << group) - 1)) == '0);
    end
    for (int index = 0; index < HIT_W; index++) begin
      lowest[index] = vector[index]
                    & lowest_group[index / 8]
                    & ((vector[8 * (index / 8) +: 8] & 8'((1 << (index % 8)) - 1)) == '0);
    end
    lowest_bit = '0;
    for (int index = 0; index < HIT_W; index++) begin
      if (lowest[index]) begin
        lowest_bit = lowest_bit | 6'(index % CHUNK_W);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_any[lane] = |group_any[lane * CHUNK_W / 8 +: CHUNK_W / 8];
    end
    lowest_pos = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_any[lane] && ((lane_any & LANES'((1 << lane) - 1)) == '0)) begin
        lowest_pos = lowest_pos | vector_pos[lane];
      end
    end
  end

  assign candidate_rule = {lowest_pos, lowest_bit};

  // EMISSION
  // The last hit of a pass that is not its lookup's last is held until a later pass shows whether it ends the lookup.
  assign active = vector_valid & room;
  assign push = active & (held_valid ? (candidate | vector_final) : (vector_final & (candidate | vector_first)));
  assign push_rule = held_valid ? held_rule : candidate_rule;
  assign push_any = held_valid | candidate;
  assign push_last = held_valid ? (vector_final & !candidate) : !two;

  // The flags say what is left after this cycle's hit, so the end of a pass is decided from registers.
  assign pass_done = active & !vector_first & ((held_valid & vector_final) ? !any_flag : !multi_flag);
  assign release_pass = pass_done;

  // PASS STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_valid <= 1'b0;
      vector_first <= 1'b0;
      any_flag <= 1'b0;
      multi_flag <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (vector_take) begin
        vector_valid <= vector_load;
      end
      if (vector_load) begin
        vector_first <= 1'b1;
      end else if (active) begin
        vector_first <= 1'b0;
        any_flag <= two;
        multi_flag <= three;
      end
      if (active) begin
        held_valid <= held_valid ? (candidate | !vector_final) : (candidate & !vector_final);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active && candidate) begin
      held_rule <= candidate_rule;
    end
    if (vector_load) begin
      vector_final <= next_record[RECORD_W-1];
      vector_pos <= next_record[HIT_W +: 3 * LANES];
    end
  end

  // HIT VECTOR
  logic vector_clock;

  pcl_clock_gate u_vector_gate (
    .clk(clk),
    .enable(vector_load | active),
    .test_enable(scan_en),
    .gclk(vector_clock)
  );

  always_ff @(posedge vector_clock) begin
    if (vector_load) begin
      vector <= next_record[HIT_W-1:0];
      group_any <= next_any;
      group_two <= next_two;
      group_three <= next_three;
    end else begin
      vector <= vector & ~lowest;
      for (int group = 0; group < GROUPS; group++) begin
        if (lowest_group[group]) begin
          group_any[group] <= group_two[group];
          group_two[group] <= group_three[group];
          group_three[group] <= group_four[group];
        end
      end
    end
  end

endmodule
