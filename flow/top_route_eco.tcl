source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/top_report.tcl
source $flow_dir/routed_session.tcl
source $flow_dir/flavours.tcl
source $flow_dir/slew_sizing.tcl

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
  set left [expr {$hold_left || [llength $scan_misses]}]
} else {
  set repairs [list [list repair_timing -setup -skip_last_gasp] [list repair_timing -hold -hold_margin 0]]
  set left [expr {$hold_left || [sta::worst_slack_cmd max] < 0 || [dict size $slew_first] || [llength $bare_ports]}]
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
  }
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
  # marker are taken off and routed again on their guides, a few times at most.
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
    foreach inst [$block getInsts] {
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
  write_db $build_dir/$stage_out.odb
}
report_stage_slack $build_dir/${stage_out}_timing_$corner.rpt $corner
