// APB3 slave with the control, status, table and counter registers.
module pcl_apb
  import pcl_pkg::*;
#(
  /* verilator lint_off VARHIDDEN */
  parameter int SLICES = pcl_pkg::SLICES,
  /* verilator lint_on VARHIDDEN */
  localparam int TARGET_W = target_width(SLICES),
  localparam int INJECT_W = inject_width(SLICES),
  localparam int UNITS = fail_units(SLICES)
) (
  input  logic                pclk,
  input  logic                rst_n,          // presetn in the APB domain
  input  logic                core_rst_n,     // rst_n in the APB domain
  input  logic                rst_n_q,        // presetn in the APB domain, registered
  input  logic                core_rst_n_q,   // rst_n in the APB domain, registered
  input  logic                scan_en,

  // APB PINS
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]         apb_addr,       // bits 1 and 0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                apb_sel,
  input  logic                apb_enable,
  input  logic                apb_write,
  input  logic [31:0]         apb_wdata,
  output logic [31:0]         apb_rdata,
  output logic                apb_ready,
  output logic                apb_slverr,

  // TABLE COMMAND
  output logic                table_start,
  output logic                table_write,
  output logic [TARGET_W-1:0] table_target,
  output logic [7:0]          table_addr,
  output logic [7:0][31:0]    table_data,
  input  logic                table_done,
  input  logic [7:0][31:0]    table_read_data,

  // COUNTER SNAPSHOT
  output logic                snap_start,
  input  logic                snap_done,
  input  logic [5:0][31:0]    snapshot,

  // BIST
  output logic [INJECT_W-1:0] inject_macro,
  output logic                inject_en,
  input  logic [UNITS+1:0]    status
);

  // The 4K part sets bit 7 of the identity.
  localparam logic [31:0] ID_VALUE = (SLICES == 8) ? 32'h5043_4C83 : 32'h5043_4C03;

  // Past four slices the fail map no longer fits below tbl_busy in STATUS, so it moves to BIST_FAIL.
  localparam bit FAIL_REGISTER = (SLICES > 4);
  localparam int STATUS_W = FAIL_REGISTER ? 2 : UNITS + 2;

  // WORD ADDRESSES
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_BIST_FAIL = 10'h003;
  localparam logic [9:0] WORD_TBL_CMD = 10'h010;
  localparam logic [6:0] WORD_TBL_DATA = 7'h04;    // 0x080 to 0x09C
  localparam logic [9:0] WORD_SNAP = 10'h040;
  localparam logic [9:0] WORD_CNT_FIRST = 10'h041;
  localparam logic [9:0] WORD_CNT_LAST = 10'h046;

  logic [9:0] word;
  logic       is_data;
  logic [2:0] data_index;
  logic       is_counter;
  logic [2:0] counter_index;
  logic       readable;
  logic       writable;
  logic [31:0] read_value;

  logic [TARGET_W-1:0] command_target;
  logic [7:0]          command_addr;
  logic                target_valid;

  logic ready;
  logic error;
  logic [31:0] read_data;
  logic table_busy;
  logic table_dropped;
  logic snap_wait;
  logic snapshot_valid;

  logic access;
  logic table_locked;
  logic refused;
  logic answer_now;
  logic register_write;
  logic read_back;

  // ADDRESS DECODE
  assign word = apb_addr[11:2];
  assign is_data = (word[9:3] == WORD_TBL_DATA);
  assign data_index = word[2:0];
  assign is_counter = (word >= WORD_CNT_FIRST) && (word <= WORD_CNT_LAST);
  assign counter_index = word[2:0] - 3'd1;

  always_comb begin
    readable = 1'b0;
    writable = 1'b0;
    read_value = '0;
    if (word == WORD_ID) begin
      readable = 1'b1;
      read_value = ID_VALUE;
    end else if (word == WORD_CTRL) begin
      readable = 1'b1;
      writable = 1'b1;
      read_value = {23'd0, inject_en, 8'(inject_macro)};
    end else if (word == WORD_STATUS) begin
      readable = 1'b1;
      read_value = {14'd0, table_dropped, table_busy, 16'(status[STATUS_W-1:0])};
    end else if (FAIL_REGISTER && (word == WORD_BIST_FAIL)) begin
      readable = 1'b1;
      read_value = 32'(status[UNITS+1:2]);
    end else if (word == WORD_TBL_CMD) begin
      writable = 1'b1;
    end else if (is_data) begin
      readable = 1'b1;
      writable = 1'b1;
      read_value = table_data[data_index];
    end else if (word == WORD_SNAP) begin
      writable = 1'b1;
    end else if (is_counter) begin
      readable = 1'b1;
      for (int index = 0; index < 6; index++) begin
        if (snapshot_valid && (counter_index == 3'(index))) begin
          read_value = snapshot[index];
        end
      end
    end
  end

  // TABLE TARGET CHECK
  assign command_target = apb_wdata[TARGET_W-1:0];
  assign command_addr = apb_wdata[15:8];

  always_comb begin
    if (command_target < TARGET_W'(TARGET_ROOT)) begin
      target_valid = 1'b1;
    end else if (command_target < TARGET_W'(TARGET_ROOT + RANGE_FIELDS)) begin
      target_valid = (command_addr < 8'(ROOT_KEYS));
    end else begin
      target_valid = (command_target >= TARGET_W'(TARGET_BANK))
                  && (command_target < TARGET_W'(TARGET_BANK + BANKS * SLICES));
    end
  end

  // ACCESS DECODE
  // An access is decided at its first access edge and takes effect at the edge that completes it. The core
  // reset enters the decision through error alone, which answers the access by itself, and presetn only
  // through registers that it clears. The effects follow from the registered answer and the registered
  // copies of the resets, so that every register of an access, a command or a read's answer sees the
  // same decision. While a table command is pending its fields and staging words feed the crossing, so
  // they are locked.
  assign access = rst_n && apb_sel && apb_enable && !ready && !error && !snap_wait;
  assign table_locked = table_busy && (is_data || (apb_write && (word == WORD_TBL_CMD)));
  assign refused = (apb_write ? !writable : !readable) || table_locked
                || (apb_write && (word == WORD_TBL_CMD) && !target_valid);
  assign snap_start = access && !refused && apb_write && (word == WORD_SNAP);
  assign answer_now = access && !snap_start;
  assign register_write = ready && !error && rst_n_q && apb_write;
  assign table_start = register_write && (word == WORD_TBL_CMD);
  assign read_back = rst_n_q && core_rst_n_q && table_busy && table_done && !table_write;

  // TRANSFER CONTROL
  // The answer is registered, so every transfer has at least one wait state.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      error <= 1'b0;
      read_data <= '0;
      snap_wait <= 1'b0;
    end else begin
      ready <= 1'b0;
      error <= 1'b0;
      read_data <= '0;
      if (access) begin
        ready <= answer_now;
        error <= refused || !core_rst_n;
        if (!refused && !apb_write) begin
          read_data <= read_value;
        end
      end
      if (snap_start) begin
        snap_wait <= 1'b1;
      end

      // A core reset drops a pending SNAP with an error, which answers it alone. A SNAP that error
      // answers leaves the wait at the next edge.
      if (snap_wait && error) begin
        snap_wait <= 1'b0;
      end else if (snap_wait && snap_done) begin
        snap_wait <= 1'b0;
        ready <= 1'b1;
        error <= !core_rst_n;
      end else if (snap_wait && !core_rst_n) begin
        error <= 1'b1;
      end
    end
  end

  // No transfer completes while the APB domain is in reset, including the cycle in which presetn falls.
  assign apb_ready = (ready || error) && rst_n;
  assign apb_slverr = error;
  assign apb_rdata = error ? '0 : read_data;

  // TABLE BUSY
  // A core reset drops the pending command, which then never answers, and marks it dropped.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      table_busy <= 1'b0;
      table_dropped <= 1'b0;
    end else if (table_start) begin
      table_busy <= 1'b1;
      table_dropped <= 1'b0;
    end else if (table_busy && !core_rst_n_q) begin
      table_busy <= 1'b0;
      table_dropped <= 1'b1;
    end else if (table_done) begin
      table_busy <= 1'b0;
    end
  end

  // SNAPSHOT VALID
  // The snapshot copy has no reset, so the counters read 0 after either reset until a SNAP completes.
  always_ff @(posedge pclk) begin
    if (!rst_n_q || !core_rst_n_q) begin
      snapshot_valid <= 1'b0;
    end else if (snap_wait && snap_done) begin
      snapshot_valid <= 1'b1;
    end
  end

  // CONTROL REGISTER
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      inject_macro <= '0;
      inject_en <= 1'b0;
    end else if (register_write && (word == WORD_CTRL)) begin
      inject_macro <= apb_wdata[INJECT_W-1:0];
      inject_en <= apb_wdata[8];
    end
  end

  // TABLE COMMAND FIELDS
  always_ff @(posedge pclk) begin
    if (table_start) begin
      table_write <= apb_wdata[16];
      table_target <= command_target;
      table_addr <= command_addr;
    end
  end

  // TABLE STAGING
  // A read command loads the words from the core's held copy when its answer has been synchronised.
  for (genvar index = 0; index < 8; index++) begin : g_stage
    logic        load;
    logic        gated_clk;
    logic [31:0] value;

    assign load = (register_write && is_data && (data_index == 3'(index))) || read_back;

    pcl_clock_gate u_gate (
      .clk(pclk),
      .enable(load),
      .test_enable(scan_en),
      .gclk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= read_back ? table_read_data[index] : apb_wdata;
    end

    assign table_data[index] = value;
  end

endmodule
