// Address generation for the chunk reads of one slice pass.
module pcl_slice_address
  import pcl_pkg::*;
#(
  localparam int READS = LANES * FIELDS,
  localparam int WORD_W = CHUNK_ADDR_W - 3
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // DISPATCH HEAD
  input  logic [POSITIONS-1:0]                 head_pos,
  input  logic [FIELDS-1:0][POSITIONS-1:0]     head_summary,
  input  logic [FIELDS-1:0][CHUNK_ADDR_W-1:0]  head_pointer,
  input  logic                                 head_write,
  input  logic [2:0]                           head_bank,
  input  logic [BANK_ADDR_W-1:0]               head_address,
  input  logic [CHUNK_W-1:0]                   head_wdata,
  output logic                                 head_pop,

  // LOAD CONTROL
  input  logic                                 load_pass,
  input  logic                                 load_table,
  output logic [LANES-1:0]                     next_lane_valid,

  // PASS REGISTER
  output logic [READS-1:0][2:0]                read_bank,
  output logic [READS-1:0]                     read_carry,
  output logic [FIELDS-1:0][WORD_W-1:0]        word_base,
  output logic [FIELDS-1:0][WORD_W-1:0]        word_plus,
  output logic [LANES-1:0]                     lane_valid,
  output logic [LANES-1:0][2:0]                lane_pos,
  output logic                                 pass_final,
  output logic                                 pass_first,

  // TABLE REGISTER
  output logic                                 table_write,
  output logic [2:0]                           table_bank,
  output logic [BANK_ADDR_W-1:0]               table_address,
  output logic [CHUNK_W-1:0]                   table_wdata
);

  logic [POSITIONS-1:0]                done;
  logic [POSITIONS-1:0]                remaining;
  logic [POSITIONS-1:0][POSITIONS-1:0] rank_hot;          // survivors below, one-hot
  logic [LANES-1:0][POSITIONS-1:0]     lane_hot;
  logic [POSITIONS-1:0]                taken;
  logic                                last;
  logic [FIELDS-1:0][POSITIONS-1:0][POSITIONS-1:0] count_hot;  // chunks below, one-hot
  logic [FIELDS-1:0][2:0][POSITIONS-1:0] bank_table;      // bank bit by count of chunks below
  logic [FIELDS-1:0][POSITIONS-1:0]    carry_table;
  logic [FIELDS-1:0][2:0][POSITIONS-1:0] position_bank;   // bank bit by position
  logic [FIELDS-1:0][POSITIONS-1:0]    position_carry;
  logic [3:0]                          table_sum;

  logic [READS-1:0][2:0]               next_bank;
  logic [READS-1:0]                    next_carry;
  logic [FIELDS-1:0][WORD_W-1:0]       next_plus;
  logic [LANES-1:0][2:0]               next_pos;

  // ONE-HOT COUNTS
  // Counts are kept one-hot and added in a balanced tree, so that no adder cell and no position's
  // count lies on the path of another.
  function automatic logic [POSITIONS-1:0] add_counts(input logic [POSITIONS-1:0] left,
                                                      input logic [POSITIONS-1:0] right);
    logic [POSITIONS-1:0] terms;
    for (int total = 0; total < POSITIONS; total++) begin
      terms = '0;
      for (int part = 0; part <= total; part++) begin
        terms[part] = left[part] & right[total - part];
      end
      add_counts[total] = |terms;
    end
  endfunction

  function automatic logic [POSITIONS-1:0] count_below(input logic [POSITIONS-2:0] bits, input int position);
    logic [POSITIONS-2:0]                below;
    logic [POSITIONS-2:0][POSITIONS-1:0] single;
    logic [POSITIONS-1:0]                first_four;
    logic [POSITIONS-1:0]                last_three;
    below = bits & ~({(POSITIONS - 1){1'b1}} << position);
    for (int index = 0; index < POSITIONS - 1; index++) begin
      single[index] = {(POSITIONS - 2)'(0), below[index], !below[index]};
    end
    first_four = add_counts(add_counts(single[0], single[1]), add_counts(single[2], single[3]));
    last_three = add_counts(add_counts(single[4], single[5]), single[6]);
    count_below = add_counts(first_four, last_three);
  endfunction

  // LANE CHOICE
  // Position c goes to lane l when l surviving positions lie below it.
  assign remaining = head_pos & ~done;

  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      rank_hot[position] = count_below(remaining[POSITIONS-2:0], position);
      taken[position] = remaining[position] & |rank_hot[position][LANES-1:0];
      for (int lane = 0; lane < LANES; lane++) begin
        lane_hot[lane][position] = remaining[position] & rank_hot[position][lane];
      end
    end
  end

  assign last = (remaining & ~taken) == '0;
  assign head_pop = load_table | (load_pass & last);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      next_lane_valid[lane] = |lane_hot[lane];
      next_pos[lane] = '0;
      for (int position = 0; position < POSITIONS; position++) begin
        if (lane_hot[lane][position]) begin
          next_pos[lane] = next_pos[lane] | 3'(position);
        end
      end
    end
  end

  // CHUNK ADDRESSES
  // The bank and the carry into the word address are tabled by the count of chunks below, from the
  // pointer alone, while the counts are formed. Every position then looks its own up, and the lanes
  // pick theirs.
  always_comb begin
    for (int field = 0; field < FIELDS; field++) begin
      for (int count = 0; count < POSITIONS; count++) begin
        table_sum = {1'b0, head_pointer[field][2:0]} + 4'(count);
        carry_table[field][count] = table_sum[3];
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
          bank_table[field][bit_index][count] = table_sum[bit_index];
        end
      end
      for (int position = 0; position < POSITIONS; position++) begin
        count_hot[field][position] = count_below(head_summary[field][POSITIONS-2:0], position);
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
          position_bank[field][bit_index][position] = |(count_hot[field][position] & bank_table[field][bit_index]);
        end
        position_carry[field][position] = |(count_hot[field][position] & carry_table[field]);
      end
      next_plus[field] = head_pointer[field][CHUNK_ADDR_W-1:3] + 1'b1;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int field = 0; field < FIELDS; field++) begin
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
          next_bank[lane * FIELDS + field][bit_index] = |(lane_hot[lane] & position_bank[field][bit_index]);
        end
        next_carry[lane * FIELDS + field] = |(lane_hot[lane] & position_carry[field]);
      end
    end
  end

  // POSITIONS DONE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else if (head_pop) begin
      done <= '0;
    end else if (load_pass) begin
      done <= done | taken;
    end
  end

  // PASS REGISTER
  logic pass_clock;

  pcl_clock_gate u_pass_gate (
    .clk(clk),
    .enable(load_pass),
    .test_enable(scan_en),
    .gclk(pass_clock)
  );

  always_ff @(posedge pass_clock) begin
    read_bank <= next_bank;
    read_carry <= next_carry;
    for (int field = 0; field < FIELDS; field++) begin
      word_base[field] <= head_pointer[field][CHUNK_ADDR_W-1:3];
    end
    word_plus <= next_plus;
    lane_valid <= next_lane_valid;
    lane_pos <= next_pos;
    pass_final <= last;
    pass_first <= done == '0;
  end

  // TABLE REGISTER
  logic table_clock;

  pcl_clock_gate u_table_gate (
    .clk(clk),
    .enable(load_table),
    .test_enable(scan_en),
    .gclk(table_clock)
  );

  always_ff @(posedge table_clock) begin
    table_write <= head_write;
    table_bank <= head_bank;
    table_address <= head_address;
    table_wdata <= head_wdata;
  end

endmodule
