/^  pcl_mbist #($/{
N
s/pcl_mbist #(\n    \.WORDS(256)/pcl_mbist_drain_stuck #(\n    .WORDS(256)/
}
