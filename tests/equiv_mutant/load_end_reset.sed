s/load_end <= 1'b0;/load_end <= read_end;/
