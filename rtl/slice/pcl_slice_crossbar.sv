// Crossbar from the bank read registers to the operand registers.
module pcl_slice_crossbar
  import pcl_pkg::*;
#(
  localparam int READS = LANES * FIELDS
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // GRANTS
  input  logic [READS-1:0]                   grant_valid,
  input  logic [READS-1:0][2:0]              grant_bank,
  input  logic                               grant_end,
  input  logic [LANES-1:0]                   grant_lane_valid,
  input  logic [LANES-1:0][2:0]              grant_lane_pos,
  input  logic                               grant_final,

  // BANK DATA
  input  logic [BANKS-1:0][CHUNK_W-1:0]      bank_data,

  // OPERANDS
  output logic [READS-1:0][CHUNK_W-1:0]      operand,
  output logic                               capture,
  output logic [LANES-1:0]                   capture_lane_valid,
  output logic [LANES-1:0][2:0]              capture_lane_pos,
  output logic                               capture_final
);

  logic [READS-1:0]             read_valid;
  logic [READS-1:0][2:0]        read_bank;
  logic                         read_end;
  logic [LANES-1:0]             read_lane_valid;
  logic [LANES-1:0][2:0]        read_lane_pos;
  logic                         read_final;

  logic [READS-1:0]             load;
  logic [READS-1:0][BANKS-1:0]  select;
  logic                         load_end;
  logic [LANES-1:0]             load_lane_valid;
  logic [LANES-1:0][2:0]        load_lane_pos;
  logic                         load_final;

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_end <= 1'b0;
    end else begin
      read_valid <= grant_valid;
      read_end <= grant_end;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= grant_bank;
    read_lane_valid <= grant_lane_valid;
    read_lane_pos <= grant_lane_pos;
    read_final <= grant_final;
  end

  // DATA STAGE
  // The bank select is decoded a cycle early, so the crossbar sees one-hot selects straight from registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= '0;
      load_end <= 1'b0;
    end else begin
      load <= read_valid;
      load_end <= read_end;
    end
  end

  always_ff @(posedge clk) begin
    for (int read = 0; read < READS; read++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        select[read][bank] <= read_bank[read] == 3'(bank);
      end
    end
    load_lane_valid <= read_lane_valid;
    load_lane_pos <= read_lane_pos;
    load_final <= read_final;
  end

  // OPERAND REGISTERS
  for (genvar read = 0; read < READS; read++) begin : g_operand
    logic               operand_clock;
    logic [CHUNK_W-1:0] chunk;
    logic [CHUNK_W-1:0] stored;

    always_comb begin
      chunk = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (select[read][bank]) begin
          chunk = chunk | bank_data[bank];
        end
      end
    end

    pcl_clock_gate u_gate (
      .clk(clk),
      .enable(load[read]),
      .test_enable(scan_en),
      .gclk(operand_clock)
    );

    always_ff @(posedge operand_clock) begin
      stored <= chunk;
    end

    assign operand[read] = stored;
  end

  // CAPTURE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= load_end;
    end
  end

  always_ff @(posedge clk) begin
    capture_lane_valid <= load_lane_valid;
    capture_lane_pos <= load_lane_pos;
    capture_final <= load_final;
  end

endmodule
