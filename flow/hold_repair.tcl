source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl
source $flow_dir/stage_report.tcl

# Hold is mended at the fast corner while setup is kept at the slow one. A session of the fast
# corner alone put hold buffers on shared port nets and cost setup at SS up to 65 ps (1.3 GHz trial).
if {$corners ne [list $setup_corner $hold_corner]} {
  error "hold is repaired at $hold_corner with setup kept at $setup_corner, and this session holds $corners"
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
report_stage_slack $build_dir/cts/hold_before.rpt $corners

# PORT HOLD AT THE ENDPOINTS
# A hold miss on a path from an input port gets delay cells in front of its own endpoint, where
# they cost the short path alone. The repair put them on the port's net instead, ahead of the long
# paths too: two on match_ready's net took 66 ps at SS in the top (closure20-2).
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set port_hold_cells 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $hold_margin] {
  if {![get_property [get_property $path startpoint] is_port]} {
    continue
  }
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set count [expr {int(ceil(($hold_margin - [get_property $path slack]) / $port_hold_step))}]
  if {[get_property $pin slack_max] - $count * $port_hold_setup_cost < $port_hold_setup_margin} {
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  for {set cell 0} {$cell < $count} {incr cell} {
    insert_buffer -buffer_cell $port_hold_cell -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name port_hold -net_name port_hold
    incr port_hold_cells
  }
}
puts "port hold: $port_hold_cells delay cells at endpoints"
estimate_parasitics -placement

# HOLD REPAIR
repair_timing -hold -hold_margin $hold_margin
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_slack $build_dir/cts/cts_timing.rpt $corners
report_buffer_counts $build_dir/cts/cts_buffers.rpt
report_design_area
write_db $build_dir/cts/cts.odb
write_def $build_dir/cts/cts.def
