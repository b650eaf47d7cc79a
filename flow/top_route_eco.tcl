source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/top_report.tcl
source $flow_dir/routed_session.tcl
source $flow_dir/flavours.tcl
source $flow_dir/slew_sizing.tcl

# SLEW LEFT OVER FROM THE SIZING
# A scan flop has no stronger cell among those that the repairs may use, a buffer at one end of a
# long wire does not speed up its far end however strong it is, and a gate of the largest size can
# drive a wire that the router took round a crowded channel. At the 4K top such nets stayed up to 41
# ps over the Liberty limit at sign-off. A buffer added at each of them in this ECO rerouted into
# 106 router markers (trial4k-3), and one halfway along each of three such wires left a search path
# 12 ps short of setup once the markers had been routed again (trial4k-6). A driver still over the
# aim after the sizing rounds takes the next stronger cell of its own kind and flavour, scan flops
# included. A buffer that drives a slow net alone, or is the only load of one, moves halfway between
# the cell or port that drives it and the cells that it drives, so that it splits the wire. Where
# the level's settings ask for it, any other driver still over the aim on the ECO's own extraction
# takes faster flavours at the end of the session, which move no cell and no wire.
proc next_stronger {inst} {
  global dont_use_cells
  set name [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9]+?)x\d+\w*_ASAP7_75t_(\w+)$} $name -> kind flavour]} {
    return ""
  }
  set lib_cell [get_lib_cells -of_objects [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]]
  set area [get_property $lib_cell area]
  set best ""
  foreach other [sta::find_equiv_cells $lib_cell] {
    set other_name [get_name $other]
    if {![regexp "^${kind}x\\d+\\w*_ASAP7_75t_${flavour}\$" $other_name]} {
      continue
    }
    set skip 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $other_name] && ![string match SDF* $other_name]} {
        set skip 1
      }
    }
    set other_area [get_property $other area]
    if {$skip || $other_area <= $area} {
      continue
    }
    if {$best eq "" || $other_area < $best_area} {
      set best $other_name
      set best_area $other_area
    }
  }
  return $best
}

# The point nearest the middle of a straight line that lies on a row and off every macro and slice,
# in database units.
proc point_between {x0 y0 x1 y1} {
  global block
  set rows [lmap row [$block getRows] {$row getBBox}]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  foreach share {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8 0.15 0.85 0.1 0.9} {
    set x [expr {round($x0 + ($x1 - $x0) * $share)}]
    set y [expr {round($y0 + ($y1 - $y0) * $share)}]
    set free 0
    foreach box $rows {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set free 1
        break
      }
    }
    foreach box $blocks {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set free 0
      }
    }
    if {$free} {
      return [list $x $y]
    }
  }
  return ""
}

# The worst slew over a net's input pins, in ps.
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc mend_slew_leftovers {} {
  global block eco_max_slew slew_cells
  set db [ord::get_db]
  set seen [dict create]
  foreach {pin slew} [slew_violators $eco_max_slew] {
    set pattern [string map {[ \\[ ] \\]} $pin]
    if {[string first / $pin] < 0} {
      set net [$block findNet [get_full_name [get_nets -of_objects [get_ports $pattern]]]]
    } else {
      set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pattern]]]]
    }
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set driver_inst [expr {$driver eq "" ? "" : [$driver getInst]}]
    if {$driver_inst ne "" && ([[$driver_inst getMaster] isBlock] || [drives_clock $driver_inst])} {
      continue
    }

    # A buffer that splits the wire: the net's driver where it is a buffer with one load, else its one
    # load where that is a buffer and the net comes from a port or a cell with no stronger kind.
    set stronger [expr {$driver_inst eq "" ? "" : [next_stronger $driver_inst]}]
    set repeater ""
    if {[llength $loads] == 1 && $driver_inst ne "" && [string match BUF* [[$driver_inst getMaster] getName]]} {
      set repeater $driver_inst
    } elseif {[llength $loads] == 1 && $stronger eq "" && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set repeater [[lindex $loads 0] getInst]
    }
    if {$repeater ne "" && ![drives_clock $repeater]} {
      set input [[$repeater findITerm A] getNet]
      set source ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [lrange [$iterm getAvgXY] 1 2]
        }
      }
      foreach bterm [$input getBTerms] {
        set box [$bterm getBBox]
        set source [list [$box xCenter] [$box yCenter]]
      }
      set sinks {}
      foreach iterm [[[$repeater findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks [lrange [$iterm getAvgXY] 1 2]
        }
      }
      set target ""
      if {$source ne "" && [llength $sinks]} {
        lassign $source x0 y0
        set x1 [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / double([llength $sinks])}]
        set y1 [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks])}]
        set target [point_between $x0 $y0 $x1 $y1]
      }
      if {$target ne ""} {
        set dbu [$block getDbUnitsPerMicron]
        lassign [$repeater getLocation] old_x old_y
        $repeater setLocation {*}$target
        $repeater setPlacementStatus PLACED
        dict set slew_cells [$repeater getName] $repeater
        puts [format "slew: %s at %.1f ps, %s moved from (%.1f, %.1f) to (%.1f, %.1f) along its wire" [$net getName] \
          $slew [$repeater getName] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
          [expr {[lindex $target 0] / double($dbu)}] [expr {[lindex $target 1] / double($dbu)}]]
        continue
      }
    }
    if {$stronger ne ""} {
      puts [format "slew: %s at %.1f ps, %s to %s" [$driver_inst getName] $slew [[$driver_inst getMaster] getName] $stronger]
      set kept [$driver_inst isDoNotTouch]
      $driver_inst setDoNotTouch 0
      $driver_inst swapMaster [$db findMaster $stronger]
      $driver_inst setDoNotTouch $kept
      $driver_inst setPlacementStatus PLACED
      dict set slew_cells [$driver_inst getName] $driver_inst
      continue
    }
    puts [format "slew: %s at %.1f ps is left to the flavours" [$net getName] $slew]
  }
}

# Faster flavours for the drivers of nets still over the aim, after the flavour recovery, which
# would otherwise take them back.
proc speed_up_slew_drivers {} {
  global block eco_max_slew
  set order {R L SL}
  set seen [dict create]
  foreach {pin slew} [slew_violators $eco_max_slew] {
    set pattern [string map {[ \\[ ] \\]} $pin]
    if {[string first / $pin] < 0} {
      set net [$block findNet [get_full_name [get_nets -of_objects [get_ports $pattern]]]]
    } else {
      set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pattern]]]]
    }
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [drives_clock $driver]} {
      puts [format "slew: %s at %.1f ps is left as it is" [$net getName] $slew]
      continue
    }
    set kept [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    set from [[$driver getMaster] getName]
    while {[net_slew $net] > $eco_max_slew} {
      lassign [flavour_of [[$driver getMaster] getName]] base flavour
      set index [lsearch $order $flavour]
      if {$index < 0 || $index == [llength $order] - 1} {
        break
      }
      set faster [flavour_master $base [lindex $order [expr {$index + 1}]]]
      if {$faster eq ""} {
        break
      }
      $driver swapMaster $faster
    }
    $driver setDoNotTouch $kept
    puts [format "slew: %s at %.1f ps, %s from %s to %s, %.1f ps" [$net getName] $slew [$driver getName] $from \
      [[$driver getMaster] getName] [net_slew $net]]
  }
}

# CAPACITANCE ON EXTRACTED WIRES
# Each session finds the drivers over their Liberty capacitance limit at its own corner. A driver
# takes a stronger cell of its flavour where there is one. Where there is none, a buffer at the
# driver takes the wire and its loads, so that the driver sees only the buffer's input.
proc cap_drivers {} {
  set text [captured {report_check_types -max_capacitance -violators -digits 2}]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> pin limit cap slack]} {
      continue
    }
    if {[string first / $pin] < 0} {
      puts [format "capacitance: port %s at %.2f fF (at most %.2f) is left as it is" $pin $cap $limit]
      continue
    }
    set inst [get_name [get_cells -of_objects [get_pins [string map {[ \\[ ] \\]} $pin]]]]
    dict set drivers $inst [list $pin $cap $limit]
  }
  return $drivers
}

proc mend_cap_drivers {drivers} {
  global block cap_buffer slew_cells
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  dict for {name found} $drivers {
    lassign $found pin cap limit
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock] || [drives_clock $inst]} {
      puts [format "capacitance: %s at %.2f fF (at most %.2f) is left as it is" $pin $cap $limit]
      continue
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set stronger [stronger_cell [get_lib_cells -of_objects [get_cells $name]]]
    if {$stronger ne ""} {
      puts [format "capacitance: %s at %.2f fF (at most %.2f), %s to %s" $pin $cap $limit \
        [[$inst getMaster] getName] $stronger]
      $inst swapMaster [$db findMaster $stronger]
      $inst setPlacementStatus PLACED
    } else {
      set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $pin]]]
      lassign [$inst getLocation] x y
      puts [format "capacitance: %s at %.2f fF (at most %.2f), %s takes the wire" $pin $cap $limit $cap_buffer]
      insert_buffer -buffer_cell $cap_buffer -net $net -location [list [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]] -buffer_name cap_buffer -net_name cap_net
    }
    $inst setDoNotTouch $kept
    dict set slew_cells $name $inst
  }
}

set stage_in $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)
open_routed_stage $stage_in
set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
time_extracted $build_dir/${stage_out}_before_$corner.spef
report_stage_slack $build_dir/${stage_out}_before_$corner.rpt $corner

set slew_cells [dict create]
set slew_first [dict create]
if {$corner ne $hold_corner} {
  set slew_first [slew_drivers $eco_max_slew]
  puts "slew: [dict size $slew_first] drivers over $eco_max_slew ps"
}

set cap_first [cap_drivers]
puts "capacitance: [dict size $cap_first] drivers over their limit at $corner"

# SCAN INPUTS ON EXTRACTED WIRES
# Scan inputs that the global routes passed can still miss hold once routed. At the fast corner every
# scan input within its margin gets delay cells of its own in front of it, as on the global routes.
set scan_margin $scan_hold_margin
set scan_misses {}
if {$corner eq $hold_corner} {
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $scan_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] eq "SI"} {
      lappend scan_misses $pin [get_property $path slack]
    }
  }
  puts "scan hold: [expr {[llength $scan_misses] / 2}] scan inputs short of $scan_margin ps"
}

# WHAT IS LEFT
# The session of the fast corner repairs hold, and that of the slow corner setup and then the few
# hold misses that only the slow corner has, at the record macros' outputs.
# PORTS WITHOUT A BUFFER
# Every port but the clocks must meet a buffer before logic. The placer's early repairs, which the
# top no longer keeps, had put one at each, and apb_addr[10] and apb_addr[11] were left meeting
# logic. The slow corner's session gives such a port a buffer of its own, as the slice's ECO does.
set bare_ports {}
if {$corner ne $hold_corner} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$bterm getName] in $unbuffered_ports} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![string match BUF* [$master getName]]} {
        lappend bare_ports $bterm
        break
      }
    }
  }
  puts "ports: [llength $bare_ports] meet logic without a buffer: [lmap bterm $bare_ports {$bterm getName}]"
}

# Flavours first at the slow corner, since they change no wire. Sign-off once read the table write
# acknowledge from u_slice2 5 ps short where this session read it 12 ps short, and the setup repair,
# which may only add buffers, left it; the flavours take such paths faster.
if {$corner ne $hold_corner} {
  speed_up_paths $flavour_setup_margin $flavour_rounds $slvt_cap
}

set hold_left [expr {[sta::worst_slack_cmd min] * 1e12 < $eco_hold_margin}]
if {$corner eq $hold_corner} {
  set repairs [list [list repair_timing -hold -hold_margin $eco_hold_margin]]
  set left [expr {$hold_left || [llength $scan_misses] || [dict size $cap_first]}]
} else {
  set repairs [list [list repair_timing -setup -skip_last_gasp] [list repair_timing -hold -hold_margin 0]]
  set left [expr {$hold_left || [sta::worst_slack_cmd max] < 0 || [dict size $slew_first] || [llength $bare_ports]
    || [dict size $cap_first]}]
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
  if {[dict size $slew_first]} {
    resize_slew_drivers $slew_first
    mend_slew_leftovers
  }
  mend_cap_drivers $cap_first
  foreach bterm $bare_ports {
    set box [$bterm getBBox]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] \
      -location [list [expr {[$box xCenter] / double([$block getDbUnitsPerMicron])}] \
      [expr {[$box yCenter] / double([$block getDbUnitsPerMicron])}]] -buffer_name port_buffer -net_name port_net
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach {pin slack} $scan_misses {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set count [expr {max(1, int(ceil(($scan_margin - $slack) / $scan_hold_step)))}]
    for {set cell 0} {$cell < $count} {incr cell} {
      insert_buffer -buffer_cell $scan_hold_cell -load_pins $pin -location $location -buffer_name scan_hold \
        -net_name scan_hold
    }
  }
  # The fast corner's session sees setup at FF only, where it has 200 ps to spare, and its hold
  # buffers in front of shared register inputs then missed setup at SS by 17 ps. Its data delays
  # are scaled up for setup to about those of SS, so that the hold repair keeps off such paths.
  if {$corner eq $hold_corner} {
    set_timing_derate -late -data $eco_hold_setup_derate
  }
  foreach repair $repairs {
    {*}$repair
  }
  unset_timing_derate
  detailed_placement
  foreach inst $placed_cells {
    $inst setPlacementStatus PLACED
  }

  # NETS TO ROUTE AGAIN
  # A net on a new cell has lost or gained pins, so its wire is taken off and routed anew.
  set touched [dict create]
  set added 0
  foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]] && ![dict exists $slew_cells [$inst getName]]} {
      continue
    }
    if {![dict exists $old_cells [$inst getName]]} {
      incr added
    }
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
  puts "eco $corner: $added cells added, [dict size $slew_cells] resized, [dict size $touched] nets routed again"
  global_route -end_incremental

  # DETAILED ROUTE
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $build_dir/${stage_out}_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  set channel [open $build_dir/${stage_out}_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "router violations: $violations"

  # REROUTE AROUND THE MARKERS
  # The hold ECO of a trial run left 13 to 28 shorts on M2 and M6 at the foot of the spine beside
  # the record macros, where the south pins' wires enter, and taking off the two nets of each
  # marker alone did not clear them. The wires of every net on a cell within a few microns of a
  # marker, and of the nets that the marker names, are taken off and routed again on their guides,
  # a few times at most. Macros and slices count by the named nets alone: five markers over a
  # record macro took the wires of all 1,005 nets of the cells and macro there off, and the next
  # route left 41 (trial4k-5).
  set reroute_rounds 3
  set dbu [$block getDbUnitsPerMicron]
  set reroute_reach [expr {3 * $dbu}]
  for {set round 1} {$violations && $round <= $reroute_rounds} {incr round} {
    set channel [open $build_dir/${stage_out}_drc.rpt]
    set report [read $channel]
    close $channel
    set markers {}
    foreach {line x0 y0 x1 y1} [regexp -all -inline -line \
      {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $report] {
      lappend markers [list [expr {round($x0 * $dbu) - $reroute_reach}] [expr {round($y0 * $dbu) - $reroute_reach}] \
        [expr {round($x1 * $dbu) + $reroute_reach}] [expr {round($y1 * $dbu) + $reroute_reach}]]
    }
    set nets [dict create]
    foreach name [regexp -all -inline -line {net:\S+} $report] {
      set net [$block findNet [string map {\\ ""} [string range $name 4 end]]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach marker $markers {
        lassign $marker x0 y0 x1 y1
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    detailed_route -output_drc $build_dir/${stage_out}_drc.rpt -bottom_routing_layer $bottom_layer \
      -top_routing_layer $top_layer -verbose 1
    set channel [open $build_dir/${stage_out}_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    puts "reroute round $round: [llength $markers] markers, [dict size $nets] nets, router violations: $violations"
  }
  check_placement -verbose
} else {
  puts "eco $corner: nothing to repair"
}

report_buffer_counts $build_dir/${stage_out}_buffers.rpt
report_design_area
write_db $build_dir/$stage_out.odb

# TIMING AFTER THE ECO
time_extracted $build_dir/${stage_out}_$corner.spef
if {$corner ne $hold_corner} {
  recover_flavours $flavour_recover_margin $flavour_max_slew
  if {[info exists eco_slew_flavours] && $eco_slew_flavours} {
    speed_up_slew_drivers
  }
  write_db $build_dir/$stage_out.odb
}
report_stage_slack $build_dir/${stage_out}_timing_$corner.rpt $corner
