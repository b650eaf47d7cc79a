source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl
source $flow_dir/stage_report.tcl

if {$corner ne $hold_corner} {
  error "hold is repaired at $hold_corner, and this session holds $corner"
}
read_db $build_dir/route/groute.odb
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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
# could not finish the ECO's 1,521 buffers. Here, on the global routes, each scan input that
# misses hold gets delay cells of its own in front of it, so that detailed routing takes them with
# every other net. The timing repair was tried here first: it padded shared nets ahead of search
# paths, which then missed setup at SS by 230 ps. Every other input stays with the route ECO.
set scan_hold_cells 0
global_route -start_incremental
for {set round 1} {$round <= $scan_hold_rounds} {incr round} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $groute_hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] eq "SI"} {
      lappend misses $pin [get_property $path slack]
    }
  }
  puts "scan hold round $round: [expr {[llength $misses] / 2}] scan inputs short of $groute_hold_margin ps"
  if {![llength $misses]} {
    break
  }
  foreach {pin slack} $misses {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set count [expr {max(1, int(ceil(($groute_hold_margin - $slack) / $scan_hold_step)))}]
    for {set cell 0} {$cell < $count} {incr cell} {
      insert_buffer -buffer_cell $scan_hold_cell -load_pins $pin -location $location -buffer_name scan_hold \
        -net_name scan_hold
      incr scan_hold_cells
    }
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
puts "scan hold: $scan_hold_cells delay cells"
global_route -end_incremental -congestion_report_file $build_dir/route/ghold_congestion_repair.rpt
check_placement -verbose
write_guides $build_dir/route/ghold.guide

estimate_parasitics -global_routing
report_stage_slack $build_dir/route/ghold_timing_$corner.rpt $corner
report_buffer_counts $build_dir/route/ghold_buffers.rpt
report_design_area
write_db $build_dir/route/ghold.odb
write_def $build_dir/route/ghold.def
