source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/top_report.tcl

set stage_in $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)
read_db $build_dir/$stage_in.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${stage_out}_before_$corner.spef
read_spef $build_dir/${stage_out}_before_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage_slack $build_dir/${stage_out}_before_$corner.rpt $corner

# WHAT IS LEFT
# The session of the fast corner repairs hold, and that of the slow corner setup and then the few
# hold misses that only the slow corner has, at the record macros' outputs.
set hold_left [expr {[sta::worst_slack_cmd min] * 1e12 < $eco_hold_margin}]
if {$corner eq $hold_corner} {
  set repairs [list [list repair_timing -hold -hold_margin $eco_hold_margin]]
  set left $hold_left
} else {
  set repairs [list [list repair_timing -setup -skip_last_gasp] [list repair_timing -hold -hold_margin 0]]
  set left [expr {$hold_left || [sta::worst_slack_cmd max] < 0}]
}

if {$left} {
  # INCREMENTAL EDITS
  # Cells already placed are locked, so that only the new cells are placed and the routes of every
  # other cell stay valid.
  set placed_cells {}
  set old_cells [dict create]
  foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed_cells $inst
    }
  }
  global_route -start_incremental
  foreach repair $repairs {
    {*}$repair
  }
  detailed_placement
  foreach inst $placed_cells {
    $inst setPlacementStatus PLACED
  }

  # NETS TO ROUTE AGAIN
  # A net on a new cell has lost or gained pins, so its wire is taken off and routed anew.
  set touched [dict create]
  set added 0
  foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
      continue
    }
    incr added
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco $corner: $added cells added, [dict size $touched] nets routed again"
  global_route -end_incremental

  # DETAILED ROUTE
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $build_dir/${stage_out}_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  set channel [open $build_dir/${stage_out}_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "router violations: $violations"
  check_placement -verbose
} else {
  puts "eco $corner: nothing to repair"
}

report_buffer_counts $build_dir/${stage_out}_buffers.rpt
report_design_area
write_db $build_dir/$stage_out.odb

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${stage_out}_$corner.spef
read_spef $build_dir/${stage_out}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage_slack $build_dir/${stage_out}_timing_$corner.rpt $corner
