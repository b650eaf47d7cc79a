source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl
source $flow_dir/stage_report.tcl

if {$corner ne $hold_corner} {
  error "hold is repaired at $hold_corner, and this session holds $corner"
}
read_db $build_dir/route/groute.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/route/ghold_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage_slack $build_dir/route/ghold_before_$corner.rpt $corner

# SCAN INPUT HOLD ON ROUTED WIRES
# The gated branches of the top's tree take detours round the record macros that the placement's
# estimate does not see. A trial run left 156 hold misses at FF after detailed routing, up to
# 57 ps, 126 of them at scan inputs between registers of different clock gates, and the router
# could not finish the ECO's 1,521 buffers. The scan inputs' hold is repaired here on the global
# routes, so that detailed routing takes their buffers with every other net. Every other input of
# registers, macros and slices stays with the route ECO: trials that repaired them here too put
# hold buffers for a tree macro's address ahead of setup paths, which then missed by 14 ps and,
# with the register data inputs left out alone, by 230 ps at SS.
set other_inputs {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ne "SI"} {
    lappend other_inputs $pin
  }
}
set_false_path -hold -to $other_inputs
puts "hold repair on global routes: [llength $other_inputs] inputs of registers, macros and slices left out"
global_route -start_incremental
repair_timing -hold -hold_margin $groute_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route/ghold_congestion_repair.rpt
check_placement -verbose
write_guides $build_dir/route/ghold.guide

estimate_parasitics -global_routing
report_stage_slack $build_dir/route/ghold_timing_$corner.rpt $corner
report_buffer_counts $build_dir/route/ghold_buffers.rpt
report_design_area
write_db $build_dir/route/ghold.odb
write_def $build_dir/route/ghold.def
