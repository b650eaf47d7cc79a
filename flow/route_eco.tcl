source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/flavours.tcl
source $flow_dir/slew_sizing.tcl

# Hold is repaired at the fast corner while setup is kept at the slow one, so the session loads both.
if {$corners ne [list $setup_corner $hold_corner]} {
  error "the ECO repairs at $setup_corner and $hold_corner, and this session holds $corners"
}
read_db $build_dir/route/droute.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $build_dir/eco

# TIMING ON EXTRACTED WIRES
# The kit has one set of extraction rules, which both corners read.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco/before.spef
foreach spef_corner $corners {
  read_spef -corner $spef_corner $build_dir/eco/before.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage_slack $build_dir/eco/before_timing.rpt $corners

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

# PORT BUFFERS
# Every port but the clock meets a buffer alone, so that the top sees the same small pin load on
# each input and the same drive on each output.
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net isSpecial] || [$bterm getName] in $unbuffered_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set cell [expr {[$bterm getIoType] eq "OUTPUT" ? $output_port_buffer : $port_buffer}]
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location $location -buffer_name port_buffer \
    -net_name port_net
  incr port_buffers
}
puts "eco: $port_buffers port buffers"

# SLEW OF THE TEST ENABLES
# The functional constraints hold scan_en, so no repair saw its nets, and an inverter from the tree
# stage's repair drove 17 scan enables at 344 ps at SS against the limit of 320 ps in sign-off's
# electrical check (development run at 2ed3d7d).
set slew_cells [dict create]
resize_slew_drivers [slew_drivers $eco_max_slew]

# REPAIR ON EXTRACTED WIRES
# Flavours first, since they change no wire; then setup, where the port buffers lengthened input paths.
speed_up_paths $flavour_setup_margin $flavour_rounds $slvt_cap
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
foreach inst $placed_cells {
  $inst setPlacementStatus PLACED
}

# NETS TO ROUTE AGAIN
# Each net on a new cell has lost or gained pins, so its old wire is taken off and routed anew.
set new_cells {}
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]] && ![dict exists $slew_cells [$inst getName]]} {
    continue
  }
  lappend new_cells $inst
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
puts "eco: [llength $new_cells] cells added or resized, [dict size $touched] nets routed again"
global_route -end_incremental

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/eco/eco_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set channel [open $build_dir/eco/eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "router violations: $violations"
check_placement -verbose

report_buffer_counts $build_dir/eco/eco_buffers.rpt
report_design_area
write_db $build_dir/eco/eco.odb

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco/eco.spef
foreach spef_corner $corners {
  read_spef -corner $spef_corner $build_dir/eco/eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
recover_flavours $flavour_recover_margin $flavour_max_slew
report_stage_slack $build_dir/eco/eco_timing.rpt $corners
write_db $build_dir/eco/eco.odb
