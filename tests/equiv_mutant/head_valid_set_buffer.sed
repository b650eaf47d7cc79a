s/^($/#(\n  parameter bit HEAD_VALID_RESET = 1'b1\n) (/
s/      head_valid <= 1'b0;/      head_valid <= HEAD_VALID_RESET;/
