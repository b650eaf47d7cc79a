s/    if (answer_write) begin/    if (1'b0) begin/
