// Single-port SRAM wrapper with the memory BIST multiplexer and read compare.
module pcl_sram #(
  parameter int WORDS = 256,
  parameter int BITS = 64,
  localparam int AW = $clog2(WORDS)
) (
  input  logic            clk,
  input  logic            rst_n,

  // FUNCTIONAL PORT
  input  logic            ce,
  input  logic            we,
  input  logic [AW-1:0]   addr,
  input  logic [BITS-1:0] wdata,
  output logic [BITS-1:0] rdata,

  // BIST PORT
  input  logic            bist_active,
  input  logic            bist_ce,
  input  logic            bist_we,
  input  logic [AW-1:0]   bist_addr,
  input  logic            bist_data,
  input  logic            bist_check,
  input  logic            bist_expect,
  input  logic            bist_inject,
  output logic            bist_fail
);

  localparam int GROUPS = (BITS + 15) / 16;

  logic            active_local;
  logic            check_local;
  logic            expect_local;
  logic            macro_ce;
  logic            macro_we;
  logic [AW-1:0]   macro_addr;
  logic [BITS-1:0] macro_wdata;

  // LOCAL BIST CONTROLS
  // The controller may stand far from the macro, so its select and compare controls are
  // registered here. It issues the compare with the read, one cycle ahead of the read data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_local <= 1'b0;
      check_local <= 1'b0;
      expect_local <= 1'b0;
    end else begin
      active_local <= bist_active;
      check_local <= bist_check;
      expect_local <= bist_expect ^ bist_inject;
    end
  end

  // BIST MULTIPLEXER
  assign macro_ce = active_local ? bist_ce : ce;
  assign macro_we = active_local ? bist_we : we;
  assign macro_addr = active_local ? bist_addr : addr;
  assign macro_wdata = active_local ? {BITS{bist_data}} : wdata;

  // MACRO
  if (WORDS == 256 && BITS == 64) begin : g_256x64
    fakeram_256x64 u_macro (
      .clk(clk),
      .ce_in(macro_ce),
      .we_in(macro_we),
      .addr_in(macro_addr),
      .wd_in(macro_wdata),
      .rd_out(rdata)
    );
  end else if (WORDS == 256 && BITS == 128) begin : g_256x128
    fakeram_256x128 u_macro (
      .clk(clk),
      .ce_in(macro_ce),
      .we_in(macro_we),
      .addr_in(macro_addr),
      .wd_in(macro_wdata),
      .rd_out(rdata)
    );
  end else if (WORDS == 64 && BITS == 256) begin : g_64x256
    fakeram7_64x256 u_macro (
      .clk(clk),
      .ce_in(macro_ce),
      .we_in(macro_we),
      .addr_in(macro_addr),
      .wd_in(macro_wdata),
      .rd_out(rdata)
    );
  end else if (WORDS == 256 && BITS == 256) begin : g_256x256
    fakeram7_256x256 u_macro (
      .clk(clk),
      .ce_in(macro_ce),
      .we_in(macro_we),
      .addr_in(macro_addr),
      .wd_in(macro_wdata),
      .rd_out(rdata)
    );
  end

  // READ COMPARE
  // The compare is split over two cycles so that the wide reduction stays beside the macro.
  logic [BITS-1:0]   mismatch;
  logic [GROUPS-1:0] group_fail;

  assign mismatch = rdata ^ {BITS{expect_local}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_fail <= '0;
      bist_fail <= 1'b0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_fail[group] <= check_local & (|mismatch[group*16 +: 16]);
      end
      if (|group_fail) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
