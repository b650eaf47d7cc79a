source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/top_report.tcl

read_db $build_dir/cts/cts.odb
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
file mkdir $build_dir/route
report_stage_slack $build_dir/route/placed_timing.rpt $corner

# GLOBAL ROUTE
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/route/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage_slack $build_dir/route/groute_before_repair.rpt $corner

# SETUP REPAIR ON ROUTED WIRES
# Wires that global routing takes round the spine's crowded rows are repaired here, and only the
# nets that the repair and legalisation touched are routed again. A design repair here buffered
# 15,000 nets over the slices against coupling, which no limit asks for, and is left out.
global_route -start_incremental
# Sizing comes before buffering. On release 1.2's database the full repair added 3,728 buffers, many
# in chains along detoured routes, and left 1,207 overflowing gcell edges. Held to sizing, it added
# 322 buffers, met setup and left 142 edges (run recover-e1).
repair_timing -setup -skip_buffering
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route/congestion_timing.rpt
check_placement -verbose
write_guides $build_dir/route/groute.guide

estimate_parasitics -global_routing
report_stage_slack $build_dir/route/groute_timing_$corner.rpt $corner
report_clock_structure $build_dir/route/groute_clock_$corner.rpt $corner
report_slice_clocks $build_dir/route/groute_slices_$corner.rpt $corner
report_buffer_counts $build_dir/route/groute_buffers.rpt
report_design_area
write_db $build_dir/route/groute.odb
write_def $build_dir/route/groute.def
