// March C- controller that drives every macro of one depth in parallel.
module pcl_mbist #(
  parameter int WORDS = 256,
  localparam int AW = $clog2(WORDS)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  output logic          active,
  output logic          ce,
  output logic          we,
  output logic [AW-1:0] addr,
  output logic          data,
  output logic          check,
  output logic          expected,
  output logic          done
);

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam int LAST_ELEMENT = 5;
  localparam int DRAIN_CYCLES = 4;

  logic          running;
  logic [2:0]    element;
  logic          second;
  logic [AW-1:0] address;
  logic [2:0]    drain;
  logic          draining;

  logic is_read;
  logic single_op;
  logic op_value;
  logic descending;
  logic last_address;
  logic element_end;

  // OPERATION DECODE
  assign is_read = (element != 3'd0) && !second;
  assign single_op = (element == 3'd0) || (element == 3'(LAST_ELEMENT));
  assign op_value = is_read ? ((element == 3'd2) || (element == 3'd4))
                            : ((element == 3'd1) || (element == 3'd3));
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_address = descending ? (address == '0) : (address == AW'(WORDS - 1));
  assign element_end = (single_op || second) && last_address;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= '0;
      draining <= 1'b0;
      drain <= '0;
      done <= 1'b0;
    end else if (running) begin
      if (single_op || second) begin
        second <= 1'b0;
        if (element_end) begin
          if (element == 3'(LAST_ELEMENT)) begin
            running <= 1'b0;
            draining <= 1'b1;
          end else begin
            element <= element + 3'd1;
            address <= ((element == 3'd2) || (element == 3'd3)) ? AW'(WORDS - 1) : '0;
          end
        end else if (descending) begin
          address <= address - 1'b1;
        end else begin
          address <= address + 1'b1;
        end
      end else begin
        second <= 1'b1;
      end
    end else if (draining) begin
      drain <= drain + 3'd1;
      if (drain == 3'(DRAIN_CYCLES - 1)) begin
        draining <= 1'b0;
        done <= 1'b1;
      end
    end else if (start && !done) begin
      running <= 1'b1;
    end
  end

  // MACRO CONTROLS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce <= 1'b0;
      we <= 1'b0;
      addr <= '0;
      data <= 1'b0;
      check <= 1'b0;
      expected <= 1'b0;
    end else begin
      ce <= running;
      we <= running && !is_read;
      addr <= address;
      data <= op_value;
      check <= running && is_read;
      expected <= op_value;
    end
  end

  assign active = running || draining || ce;

endmodule
