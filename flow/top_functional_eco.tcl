source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl
source $flow_dir/$::env(LEVEL)_eco.tcl

read_db $eco_start
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLAN
# One line per new cell, per pin of a new cell, and per changed register pin, from scripts/eco_cones.py.
set cells {}
set pins {}
set attachments {}
set channel [open $::env(ECO_PLAN)]
# Names keep their escapes, so each line is split at its spaces rather than read as a list.
while {[gets $channel line] >= 0} {
  set words [split $line " "]
  switch [lindex $words 0] {
    cell { lappend cells [lrange $words 1 4] }
    pin { lappend pins [lrange $words 1 3] }
    attach { lappend attachments [lrange $words 1 5] }
    default { error "eco plan: unread line '$line'" }
  }
}
close $channel
puts "eco plan: [llength $cells] cells, [llength $pins] pins, [llength $attachments] register pins"

file mkdir $build_dir/eco
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
global_route -start_incremental

# ROOM FOR THE NEW CELLS
# Each new cell takes the run of fill cells nearest to its spot that is wide enough for it, in any
# row, so that no start cell moves. The run's fill is taken out and the cell is placed at its start
# in the row's orientation; fill goes back into what is left at the end.
set fill_masters [dict create]
foreach name $fill_cells {
  dict set fill_masters $name 1
}
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] $row
}
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $fill_masters [[$inst getMaster] getName]]} {
    set bbox [$inst getBBox]
    dict lappend fill_by_row [$bbox yMin] [list [$bbox xMin] [$bbox xMax] $inst]
  }
}
set removed_fill 0

proc take_room {name x y width} {
  global block fill_by_row rows removed_fill
  set best {}
  dict for {row_y fills} $fill_by_row {
    set run_start ""
    set run {}
    foreach fill [lsort -integer -index 0 $fills] {
      lassign $fill x0 x1 inst
      if {$run_start eq "" || $x0 != $run_end} {
        set run_start $x0
        set run {}
      }
      set run_end $x1
      lappend run $inst
      if {$run_end - $run_start >= $width} {
        set cost [expr {abs($run_start - $x) + abs($row_y - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row_y $run_start $run]
        }
        set run_start ""
      }
    }
  }
  if {$best eq ""} {
    error "eco: no room for $name"
  }
  lassign $best cost row_y gap_x run
  foreach inst $run {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
  set fills {}
  foreach fill [dict get $fill_by_row $row_y] {
    if {[lsearch -exact $run [lindex $fill 2]] < 0} {
      lappend fills $fill
    }
  }
  dict set fill_by_row $row_y $fills
  return [list $gap_x $row_y [[dict get $rows $row_y] getOrient]]
}

# NEW CELLS AND NETS
set touched [dict create]
foreach cell $cells {
  lassign $cell name master x y
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: $name could not be made from $master"
  }
  lassign [take_room $name $x $y [[$db findMaster $master] getWidth]] place_x place_y orient
  $inst setOrient $orient
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus PLACED
}
foreach pin $pins {
  lassign $pin name pin_name net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match ${eco_prefix}_net_* $net_name]} {
      error "eco: net $net_name is not in the layout"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  set iterm [[$block findInst $name] findITerm $pin_name]
  $iterm connect $net
  dict set touched [$net getName] $net
}

# CHANGED REGISTER PINS
foreach attachment $attachments {
  lassign $attachment inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
  dict set touched [$old_net getName] $old_net
  puts "eco: $inst_name/$pin_name from [$old_net getName] to $net_name"
}
global_connect

# HOLD AT THE CHANGED REGISTERS
# Each changed register's hold at this corner is read on placement estimates, in the library's time
# unit (ps), and a register short of the margin gets a delay cell in front of its pin.
estimate_parasitics -placement
set hold_cells 0
foreach attachment $attachments {
  lassign $attachment inst_name pin_name net_name register register_pin
  set pin [get_pins $register/$register_pin]
  set path [find_timing_paths -to $pin -path_delay min]
  set slack [get_property $path slack]
  puts [format "eco hold: %s/%s %.1f ps at %s" $register $register_pin $slack $corner]
  if {$slack < $eco_hold_margin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lassign [take_room hold $x $y [[$db findMaster $eco_hold_cell] getWidth]] place_x place_y orient
    insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin \
      -location [list [expr {$place_x / double($dbu)}] [expr {$place_y / double($dbu)}]] \
      -buffer_name ${eco_prefix}_hold -net_name ${eco_prefix}_hold
    incr hold_cells
  }
}
puts "eco hold: $hold_cells delay cells"

# PLACEMENT OF THE NEW CELLS
# Every start cell is locked, so that the placer moves only the new ones.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# NETS TO ROUTE AGAIN
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    continue
  }
  lappend added $inst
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
set channel [open $build_dir/eco/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco cell: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "eco: [llength $added] cells added, $removed_fill fill cells taken out, [dict size $touched] nets routed again"
global_route -end_incremental

# DETAILED ROUTE
# Markers left by the router are cleared by routing every net on a cell near them again.
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $build_dir/eco/eco_drc.rpt
proc route_and_count {} {
  global drc_report bottom_layer top_layer
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
  set channel [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $violations
}
set violations [route_and_count]
puts "router violations: $violations"
set reach [expr {3 * $dbu}]
for {set round 1} {$violations && $round <= $eco_route_rounds} {incr round} {
  set channel [open $drc_report]
  set report [read $channel]
  close $channel
  set nets [dict create]
  foreach {line x0 y0 x1 y1} [regexp -all -inline -line \
    {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $report] {
    set x0 [expr {round($x0 * $dbu) - $reach}]
    set y0 [expr {round($y0 * $dbu) - $reach}]
    set x1 [expr {round($x1 * $dbu) + $reach}]
    set y1 [expr {round($y1 * $dbu) + $reach}]
    foreach inst [$block getInsts] {
      set bbox [$inst getBBox]
      if {[$bbox xMax] < $x0 || [$bbox xMin] > $x1 || [$bbox yMax] < $y0 || [$bbox yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set violations [route_and_count]
  puts "reroute round $round: [dict size $nets] nets, router violations: $violations"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the router's patches.
file mkdir $build_dir/final
report_design_area
write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog $build_dir/final/$design.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach spef_corner $spef_corners {
  write_spef $build_dir/final/${design}_$spef_corner.spef
}
