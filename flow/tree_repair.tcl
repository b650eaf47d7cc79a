source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl
source $flow_dir/stage_report.tcl
if {[llength $block_cells]} {
  source $flow_dir/top_report.tcl
}

read_db $build_dir/cts/stitch.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# PORT BUDGETS AFTER THE TREE
# The constraints are read again, so that the port delays count from the registers' mean arrival.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_slack $build_dir/cts/tree_before_repair.rpt $corner

# REPAIR WITH THE CHAINS
# The chains' wires load every scan flop's output, which the functional paths then see.
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_structure $build_dir/cts/tree_clock.rpt $corner
if {[llength $block_cells]} {
  report_slice_clocks $build_dir/cts/tree_slices.rpt $corner
}
report_stage_slack $build_dir/cts/tree_timing.rpt $corner
report_buffer_counts $build_dir/cts/tree_buffers.rpt
report_design_area
write_db $build_dir/cts/tree.odb
write_def $build_dir/cts/tree.def
write_verilog $build_dir/cts/tree.v
