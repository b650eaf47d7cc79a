// Bank scheduler that gives each bank one chunk read per cycle.
module pcl_slice_scheduler
  import pcl_pkg::*;
#(
  parameter int PASS_SLOTS = 5,
  localparam int READS = LANES * FIELDS,
  localparam int WORD_W = CHUNK_ADDR_W - 3
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // DISPATCH HEAD
  input  logic                                 head_valid,
  input  logic                                 head_table,
  output logic                                 load_pass,
  output logic                                 load_table,
  input  logic [LANES-1:0]                     next_lane_valid,

  // PASS REGISTER
  input  logic [READS-1:0][2:0]                read_bank,
  input  logic [READS-1:0]                     read_carry,
  input  logic [FIELDS-1:0][WORD_W-1:0]        word_base,
  input  logic [FIELDS-1:0][WORD_W-1:0]        word_plus,
  input  logic [LANES-1:0]                     lane_valid,
  input  logic [LANES-1:0][2:0]                lane_pos,
  input  logic                                 pass_final,
  input  logic                                 pass_first,

  // TABLE REGISTER
  input  logic                                 table_write,
  input  logic [2:0]                           table_bank,
  input  logic [BANK_ADDR_W-1:0]               table_address,

  // ENCODER
  input  logic                                 release_pass,   // the encoder has finished a pass

  // BANK CONTROLS
  output logic [BANKS-1:0]                     bank_ce,
  output logic [BANKS-1:0]                     bank_we,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0]    bank_address,

  // GRANTS
  output logic [READS-1:0]                     grant_valid,
  output logic [READS-1:0][2:0]                grant_bank,
  output logic                                 grant_end,
  output logic [LANES-1:0]                     grant_lane_valid,
  output logic [LANES-1:0][2:0]                grant_lane_pos,
  output logic                                 grant_final,

  // TABLE ACCESS
  output logic                                 access_valid,
  output logic                                 access_write,
  output logic [2:0]                           access_bank,

  output logic                                 stat_extra
);

  localparam int SLOT_W = $clog2(PASS_SLOTS + 1);

  logic                         pass_active;
  logic                         cycle_last;
  logic [1:0]                   cycle_count;
  logic                         table_cycle;
  logic [READS-1:0]             pending;
  logic [SLOT_W-1:0]            outstanding;

  logic                         pass_free;
  logic                         slot_free;
  logic [BANKS-1:0][READS-1:0]  request;
  logic [BANKS-1:0][READS-1:0]  grant;
  logic [READS-1:0]             granted;
  logic [READS-1:0][WORD_W-1:0] word;
  logic [BANKS-1:0]             table_select;
  logic [BANKS-1:0]             unused_two;
  logic [BANKS-1:0]             bank_three;
  logic [READS-1:0]             next_pending;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] next_address;

  // PASS START
  // A pass is issued only when the encoder has room for its hits, because nothing after this stage can wait.
  assign pass_free = !pass_active | cycle_last;
  assign slot_free = outstanding < SLOT_W'(PASS_SLOTS);
  assign load_pass = pass_free & head_valid & !head_table & slot_free;
  assign load_table = pass_free & head_valid & head_table & !table_cycle;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int field = 0; field < FIELDS; field++) begin
        next_pending[lane * FIELDS + field] = next_lane_valid[lane];
      end
    end
  end

  // REQUESTS
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int read = 0; read < READS; read++) begin
        request[bank][read] = pending[read] & (read_bank[read] == 3'(bank));
      end
    end
  end

  // GRANTS
  // Each bank serves its lowest pending read.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int read = 0; read < READS; read++) begin
        grant[bank][read] = request[bank][read] & ((request[bank] & READS'((1 << read) - 1)) == '0);
      end
    end
    for (int read = 0; read < READS; read++) begin
      granted[read] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        granted[read] = granted[read] | grant[bank][read];
      end
    end
  end

  // PASS LENGTH
  // The next cycle ends the pass when no bank still has three reads to serve.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_count
    pcl_slice_count #(
      .WIDTH(READS)
    ) u_count (
      .bits(request[bank]),
      .two(unused_two[bank]),
      .three(bank_three[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      cycle_last <= 1'b0;
      cycle_count <= '0;
      table_cycle <= 1'b0;
      pending <= '0;
    end else begin
      table_cycle <= load_table;
      if (load_pass) begin
        pass_active <= 1'b1;
        cycle_last <= 1'b0;
        cycle_count <= '0;
        pending <= next_pending;
      end else begin
        if (cycle_last) begin
          pass_active <= 1'b0;
          cycle_last <= 1'b0;
        end else if (pass_active) begin
          cycle_last <= !(|bank_three);
        end
        if (pass_active && !cycle_count[1]) begin
          cycle_count <= cycle_count + 1'b1;
        end
        pending <= pending & ~granted;
      end
    end
  end

  // ENCODER SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + SLOT_W'(load_pass) - SLOT_W'(release_pass);
    end
  end

  // BANK CONTROLS
  always_comb begin
    for (int read = 0; read < READS; read++) begin
      word[read] = read_carry[read] ? word_plus[read % FIELDS] : word_base[read % FIELDS];
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      table_select[bank] = table_cycle & (table_bank == 3'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_ce[bank] <= (|request[bank]) | table_select[bank];
        bank_we[bank] <= table_select[bank] & table_write;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      next_address[bank] = table_select[bank] ? table_address : '0;
      for (int read = 0; read < READS; read++) begin
        if (grant[bank][read]) begin
          next_address[bank] = next_address[bank] | word[read];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= next_address;
  end

  // GRANT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
      grant_end <= 1'b0;
      access_valid <= 1'b0;
      stat_extra <= 1'b0;
    end else begin
      grant_valid <= granted;
      grant_end <= pass_active & cycle_last;
      access_valid <= table_cycle;
      stat_extra <= pass_active & (cycle_count[1] | !pass_first);
    end
  end

  always_ff @(posedge clk) begin
    grant_bank <= read_bank;
    grant_lane_valid <= lane_valid;
    grant_lane_pos <= lane_pos;
    grant_final <= pass_final;
    access_write <= table_write;
    access_bank <= table_bank;
  end

endmodule
