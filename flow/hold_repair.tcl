source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl
source $flow_dir/stage_report.tcl

if {$corner ne $hold_corner} {
  error "hold is repaired at $hold_corner, and this session holds $corner"
}
read_db $build_dir/cts/tree.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage_slack $build_dir/cts/hold_before.rpt $corner

# HOLD REPAIR
repair_timing -hold -hold_margin $hold_margin
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_slack $build_dir/cts/cts_timing_$corner.rpt $corner
report_clock_structure $build_dir/cts/cts_clock_$corner.rpt $corner
report_buffer_counts $build_dir/cts/cts_buffers.rpt
report_design_area
write_db $build_dir/cts/cts.odb
write_def $build_dir/cts/cts.def
