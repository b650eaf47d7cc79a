// Key intake that paces lookups and table entries into two-cycle slots.
module pcl_intake
  import pcl_pkg::*;
#(
  /* verilator lint_off VARHIDDEN */
  parameter int SLICES = pcl_pkg::SLICES,
  /* verilator lint_on VARHIDDEN */
  localparam int SLICE_W = $clog2(SLICES),
  localparam int TARGET_W = target_width(SLICES)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // KEY LINK
  input  logic                key_valid,
  output logic                key_ready,
  input  logic [KEY_W-1:0]    key_data,
  input  logic [TAG_W-1:0]    key_tag,

  // PIPELINE ENTRY
  output logic [KEY_W-1:0]    key,
  output logic [TAG_W-1:0]    tag_copy,
  output logic                key_stage0,
  output logic                key_stage1,
  output logic                key_stage3,
  output logic                key_stage5,
  output logic                key_stage7,
  output logic                key_stage8,
  output logic                table_stage0,
  output logic                table_stage2,
  output logic                table_stage3,
  output logic                table_stage5,
  output logic                table_stage7,
  output logic                table_stage8,

  // FLOW CONTROL
  input  logic [SLICES-1:0]   dsp_credit,
  input  logic                tag_room,
  input  logic                bist_run,

  // TABLE COMMAND
  input  logic                tbl_valid,
  input  logic [TARGET_W-1:0] tbl_target,
  input  logic                table_busy,
  output logic                table_start,

  // EVENTS
  output logic                evt_lookup,
  output logic                evt_intake_stall,
  output logic                evt_credit_stall
);

  logic               slot;             // the coming edge starts a slot
  logic [3:0]         credit [SLICES];
  logic [SLICES-1:0]  credit_left;
  logic [SLICES-1:0]  spend;
  logic               table_bank;
  logic [SLICE_W-1:0] table_slice;
  logic               table_credit;
  logic               start_next;
  logic               slot_credit;      // every slice had credit when the coming slot was decided
  logic               take_key;
  logic [8:0]         key_pipe;
  logic [8:0]         table_pipe;
  logic               key_clk;
  logic               tag_clk;
  logic [TAG_W-1:0]   tag;

  // CREDITS
  assign table_bank = tbl_target >= TARGET_W'(TARGET_BANK);

  // Four slices keep release 2.0's decode from bits 5 and 3, so that the 2K part's netlist is unchanged.
  // With more slices the slice is the target's bits from 3 up, less two.
  if (SLICES == 4) begin : g_four_slices
    assign table_slice = {tbl_target[5], tbl_target[3]};
  end else begin : g_slices
    assign table_slice = SLICE_W'(tbl_target[TARGET_W-1:3] - (TARGET_W-3)'(TARGET_BANK / BANKS));
  end

  assign take_key = key_valid && key_ready;

  // A key's credits are taken off at the edge after its handshake, so that key_valid reaches only a few
  // registers. Until then the key stage flag stands for the credit.
  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    assign credit_left[s] = key_stage0 ? (credit[s] > 4'd1) : (credit[s] != 4'd0);
    assign spend[s] = key_stage0 || (table_start && table_bank && (table_slice == SLICE_W'(s)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[s] <= 4'(CREDITS);
      end else begin
        credit[s] <= credit[s] + 4'(dsp_credit[s]) - 4'(spend[s]);
      end
    end
  end

  assign table_credit = !table_bank || credit_left[table_slice];

  // SLOT DECISION
  // Both handshakes are decided one cycle ahead, so that key_ready leaves a flop and the slot parity never moves.
  assign start_next = !slot && tbl_valid && !table_busy && !bist_run && table_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
      key_ready <= 1'b0;
      table_start <= 1'b0;
    end else begin
      slot <= !slot;
      table_start <= start_next;
      key_ready <= !slot && !start_next && !bist_run && (&credit_left) && tag_room;
    end
  end

  // CREDIT AT THE DECISION
  // The credit state that key_ready's register reads is kept for the ready cycle, so that the credit
  // stall event counts the slots lost while a slice was short. It needs no reset: the event is
  // qualified by the slot register and key_ready, which are reset.
  always_ff @(posedge clk) begin
    slot_credit <= &credit_left;
  end

  // KEY REGISTER
  pcl_clock_gate u_key_gate (
    .clk(clk),
    .enable(key_ready),
    .test_enable(scan_en),
    .gclk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    key <= key_data;
    tag <= key_tag;
  end

  // TAG COPY
  // The tag is copied once more before the tag FIFO, so that its first register can stay by the key pins.
  pcl_clock_gate u_tag_gate (
    .clk(clk),
    .enable(key_stage0),
    .test_enable(scan_en),
    .gclk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_copy <= tag;
  end

  // STAGE TRACKING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_pipe <= '0;
      table_pipe <= '0;
    end else begin
      key_pipe <= {key_pipe[7:0], take_key};
      table_pipe <= {table_pipe[7:0], table_start};
    end
  end

  assign key_stage0 = key_pipe[0];
  assign key_stage1 = key_pipe[1];
  assign key_stage3 = key_pipe[3];
  assign key_stage5 = key_pipe[5];
  assign key_stage7 = key_pipe[7];
  assign key_stage8 = key_pipe[8];
  assign table_stage0 = table_pipe[0];
  assign table_stage2 = table_pipe[2];
  assign table_stage3 = table_pipe[3];
  assign table_stage5 = table_pipe[5];
  assign table_stage7 = table_pipe[7];
  assign table_stage8 = table_pipe[8];

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_lookup <= 1'b0;
      evt_intake_stall <= 1'b0;
      evt_credit_stall <= 1'b0;
    end else begin
      evt_lookup <= take_key;
      evt_intake_stall <= slot && key_valid && !key_ready;
      evt_credit_stall <= slot && key_valid && !key_ready && !slot_credit;
    end
  end

endmodule
