source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl
source $flow_dir/stage_report.tcl

set route_in [expr {[info exists ::env(ROUTE_IN)] ? $::env(ROUTE_IN) : "route/groute"}]
read_db $build_dir/$route_in.odb
read_guides $build_dir/$route_in.guide
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/route/droute_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# The report also holds the markers that the router leaves out of its own count.
set channel [open $build_dir/route/droute_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "router violations: $violations"

# The database is written before extraction, which drops the router's patches.
write_db $build_dir/route/droute.odb
write_def $build_dir/route/droute.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route/droute_$corner.spef
read_spef $build_dir/route/droute_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage_slack $build_dir/route/droute_timing_$corner.rpt $corner
report_clock_structure $build_dir/route/droute_clock_$corner.rpt $corner
report_design_area
