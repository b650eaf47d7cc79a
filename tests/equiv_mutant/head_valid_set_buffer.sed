s/^($/#(\n  parameter bit HEAD_VALID_STUCK = 1'b1\n) (/
s/      head_valid <= 1'b0;/      head_valid <= HEAD_VALID_STUCK;/
s/      head_valid <= (count_next != 2'd0);/      head_valid <= HEAD_VALID_STUCK || (count_next != 2'd0);/
