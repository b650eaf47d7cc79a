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
  logic [POSITIONS-1:0][2:0]           rank;
  logic [LANES-1:0][POSITIONS-1:0]     lane_hot;
  logic [POSITIONS-1:0]                taken;
  logic                                last;
  logic [FIELDS-1:0][POSITIONS-1:0][3:0] low_sum;

  logic [READS-1:0][2:0]               next_bank;
  logic [READS-1:0]                    next_carry;
  logic [FIELDS-1:0][WORD_W-1:0]       next_plus;
  logic [LANES-1:0][2:0]               next_pos;

  // LANE CHOICE
  // Position c goes to lane l when l surviving positions lie below it.
  assign remaining = head_pos & ~done;

  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      rank[position] = '0;
      for (int below = 0; below < position; below++) begin
        rank[position] = rank[position] + 3'(remaining[below]);
      end
      taken[position] = remaining[position] & (rank[position] < 3'(LANES));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        lane_hot[lane][position] = remaining[position] & (rank[position] == 3'(lane));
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
  // The low three bits of every position's address are formed first, and the lanes then pick theirs.
  always_comb begin
    for (int field = 0; field < FIELDS; field++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        low_sum[field][position] = {1'b0, head_pointer[field][2:0]};
        for (int below = 0; below < position; below++) begin
          low_sum[field][position] = low_sum[field][position] + 4'(head_summary[field][below]);
        end
      end
      next_plus[field] = head_pointer[field][CHUNK_ADDR_W-1:3] + 1'b1;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int field = 0; field < FIELDS; field++) begin
        next_bank[lane * FIELDS + field] = '0;
        next_carry[lane * FIELDS + field] = 1'b0;
        for (int position = 0; position < POSITIONS; position++) begin
          if (lane_hot[lane][position]) begin
            next_bank[lane * FIELDS + field] = next_bank[lane * FIELDS + field] | low_sum[field][position][2:0];
            next_carry[lane * FIELDS + field] = next_carry[lane * FIELDS + field] | low_sum[field][position][3];
          end
        end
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
