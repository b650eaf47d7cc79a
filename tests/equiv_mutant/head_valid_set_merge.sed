s/^    pcl_hit_buffer u_buffer ($/    pcl_hit_buffer #(\n      .HEAD_VALID_STUCK(slice == 7)\n    ) u_buffer (/
