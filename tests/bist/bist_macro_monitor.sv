`timescale 1ns/1ps

module bist_macro_monitor #(
  parameter int WORDS = 256,
  parameter int BITS = 64,
  localparam int AW = $clog2(WORDS)
) (
  input logic            clk,
  input logic            ce_in,
  input logic            we_in,
  input logic [AW-1:0]   addr_in,
  input logic [BITS-1:0] wd_in,
  input logic [BITS-1:0] rd_out
);

  // March C- accesses every word ten times, writing and reading whole words of zeros or ones
  localparam int ZERO_WRITES = 3 * WORDS;
  localparam int ONE_WRITES = 2 * WORDS;
  localparam int ZERO_READS = 3 * WORDS;
  localparam int ONE_READS = 2 * WORDS;
  localparam int VISITS = 10;

  int zero_writes;
  int one_writes;
  int zero_reads;
  int one_reads;
  int unclear;                          // unknown controls or addresses, and mixed words
  int visits [WORDS];
  logic read_pending;

  // COUNT
  // Controls are read at the falling edge ahead of the edge that takes them, and read data at
  // the falling edge after it, so that no count races the clock tree's delta cycles.
  initial begin
    read_pending = 1'b0;
  end

  always @(negedge clk) begin
    int odd;
    odd = 0;
    if (bist_final_tb.counting) begin
      if (read_pending) begin
        if (rd_out === '0) begin
          zero_reads <= zero_reads + 1;
        end else if (rd_out === '1) begin
          one_reads <= one_reads + 1;
        end else begin
          odd++;
        end
      end
      read_pending <= 1'b0;

      if (ce_in === 1'b1) begin
        if ($isunknown(addr_in)) begin
          odd++;
        end else begin
          visits[addr_in] <= visits[addr_in] + 1;
        end
        if (we_in === 1'b1) begin
          if (wd_in === '0) begin
            zero_writes <= zero_writes + 1;
          end else if (wd_in === '1) begin
            one_writes <= one_writes + 1;
          end else begin
            odd++;
          end
        end else if (we_in === 1'b0) begin
          read_pending <= 1'b1;
        end else begin
          odd++;
        end
      end else if (ce_in !== 1'b0) begin
        odd++;
      end
    end
    unclear <= unclear + odd;
  end

  // LATE FAULT
  // March C- reads every word five times, and the fifth read of the last word is the last read of the
  // run. When the bench names this macro, that read returns bit 0 inverted for one cycle, which the
  // wrapper's compare takes at the next edge. Its controls are seen at the falling edge before the read
  // and its data at the falling edge after it.
  localparam int LAST_WORD_READS = (ZERO_READS + ONE_READS) / WORDS;

  int number;
  int last_word_reads;
  bit corrupt;
  bit corrupted;
  logic [BITS-1:0] faulty_data;

  initial begin
    number = bist_final_tb.macro_number($sformatf("%m"), WORDS, BITS);
    last_word_reads = 0;
    corrupt = 1'b0;
    corrupted = 1'b0;
  end

  always @(negedge clk) begin
    if (corrupted) begin
      release pcl_fakeram_model.rd_out;
      corrupted = 1'b0;
    end
    if (corrupt) begin
      faulty_data = rd_out;
      faulty_data[0] = !rd_out[0];
      force pcl_fakeram_model.rd_out = faulty_data;
      corrupt = 1'b0;
      corrupted = 1'b1;
    end

    if (number < 0 || bist_final_tb.late_fault != number) begin
      last_word_reads = 0;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && addr_in === AW'(WORDS - 1)) begin
      last_word_reads++;
      if (last_word_reads == LAST_WORD_READS) begin
        corrupt = 1'b1;
        bist_final_tb.late_faults_applied++;
      end
    end
  end

  // REPORT
  always @(bist_final_tb.report_macros) begin
    int words_done;
    bit pass;
    words_done = 0;
    for (int word = 0; word < WORDS; word++) begin
      if (visits[word] == VISITS) begin
        words_done++;
      end
    end
    pass = zero_writes == ZERO_WRITES && one_writes == ONE_WRITES && zero_reads == ZERO_READS
      && one_reads == ONE_READS && words_done == WORDS && unclear == 0;
    $display("macro %0dx%0d  writes %0d/%0d  reads %0d/%0d  words %0d/%0d  unclear %0d  %s  %m",
      WORDS, BITS, zero_writes, one_writes, zero_reads, one_reads, words_done, WORDS, unclear,
      pass ? "PASS" : "FAIL");
    bist_final_tb.macro_seen($sformatf("%m"), WORDS, BITS, pass);
  end

endmodule

bind pcl_fakeram_model bist_macro_monitor #(
  .WORDS(WORDS),
  .BITS(BITS)
) u_bist_monitor (
  .clk(clk),
  .ce_in(ce_in),
  .we_in(we_in),
  .addr_in(addr_in),
  .wd_in(wd_in),
  .rd_out(rd_out)
);
