s/^module pcl_mbist #($/module pcl_mbist_drain_stuck #(/
s/drain <= drain + 3'd1;/drain <= (drain | 3'd1) + 3'd1;/
s/if (drain == 3'(DRAIN_CYCLES - 1)) begin/if ((drain | 3'd1) == 3'(DRAIN_CYCLES - 1)) begin/
