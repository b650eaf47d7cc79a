# CLOCK ECO ON THE ROUTED TOP
# The tree is balanced on the placement's wire estimate, and each routed clock net then comes out
# a few picoseconds faster or slower than estimated. Along the deepest branches, on the west of
# the spine, these errors added up to 22 ps late while the east leaves came out 5 to 9 ps early,
# so that the top's registers spread over 43 ps at SS where the tree had built 23 ps (run record
# Clock branches of release 1.3). This stage reads the spread on extracted wires and takes it
# back by the threshold flavour of tree buffers: a late branch's buffer to the next faster
# flavour, an early one's to the next slower. The flavours share their layout, so no cell moves
# and no wire changes, and the extracted parasitics stay valid for the new cells.
#
# The buffer taken is the highest one on the tree below which every leaf group lies outside the
# window on the same side, so that a common cause upstream is mended once. A change that pushes
# any group under it out of the window on the other side, or a slower buffer whose output slew
# passes the tree's slew aim, is taken back. No buffer above a slice's clock pin is changed, and
# the window is centred on the mean of the top's registers, which the tree stage set the slices'
# registers behind. Spare flops are left out, as in the skew checks. The scan hops that the changed branches clock are timed again at FF, and
# their misses repaired with the scan hold margin, by the route ECO's fast-corner session after
# this stage.
source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/top_report.tcl
source $flow_dir/clock_groups.tcl
source $flow_dir/routed_session.tcl

set stage_in $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)
open_routed_stage $stage_in
set block [ord::get_db_block]
set db [ord::get_db]

# TIMING ON EXTRACTED WIRES
time_extracted $build_dir/${stage_out}_$corner.spef
report_stage_slack $build_dir/${stage_out}_before_$corner.rpt $corner

# LEAF GROUPS AND THE BUFFERS ABOVE THEM
set group_pins [dict create]
set group_kind [dict create]
set node_groups [dict create]
lassign [register_groups [get_clocks clk]] registers spares
foreach entry $registers {
  lassign $entry pin kind group
  dict lappend group_pins $group $pin
  dict set group_kind $group $kind
  foreach node [clock_chain $pin] {
    if {![dict exists $node_groups $node] || $group ni [dict get $node_groups $node]} {
      dict lappend node_groups $node $group
    }
  }
}
puts [format "clock eco: %d leaf groups, %d buffers and gates above them, %d spare flops left out" \
  [dict size $group_pins] [dict size $node_groups] $spares]

# Earliest and latest register arrival of each group of the top, in ps, and the mean arrival of
# all the top's registers.
proc group_ranges {} {
  global group_pins group_kind
  set ranges [dict create]
  set sum 0.0
  set count 0
  dict for {group pins} $group_pins {
    if {[dict get $group_kind $group] eq "slice"} {
      continue
    }
    set arrivals {}
    foreach pin $pins {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    set sum [expr {$sum + [tcl::mathop::+ {*}$arrivals]}]
    incr count [llength $arrivals]
    dict set ranges $group [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  return [list [dict create {*}$ranges] [expr {$sum / $count}]]
}

proc spread_of {ranges} {
  set lows {}
  set highs {}
  dict for {group range} $ranges {
    lappend lows [lindex $range 0]
    lappend highs [lindex $range 1]
  }
  return [list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]]
}

proc write_ranges {file ranges} {
  global group_kind group_pins
  set channel [open $file w]
  puts $channel "# group kind sinks min_ps max_ps"
  dict for {group range} $ranges {
    puts $channel [format "%s %s %d %.2f %.2f" $group [dict get $group_kind $group] \
      [llength [dict get $group_pins $group]] {*}$range]
  }
  close $channel
}

# The window of the round: the aim wide and centred on the mean of the top's registers. The slices
# are not changed here: the tree stage put their registers a set offset behind that mean (within
# about 18 ps either side at SS in release 1.3), so a window on the mean keeps them inside it.
proc window {mean} {
  global clock_eco_skew
  return [list [expr {$mean - $clock_eco_skew / 2.0}] [expr {$mean + $clock_eco_skew / 2.0}]]
}

# The next flavour of a buffer's cell on one side, or "" if there is none.
proc next_flavour {inst side} {
  global db
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF\w+)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavour] + ($side eq "late" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set master [$db findMaster ${base}_ASAP7_75t_[lindex $order $index]]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# The tree's cells are kept from the timing repairs after the scan stitch; a flavour change keeps
# the mark.
proc swap_kept {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
}

# The tree buffers that the stage may change: those the tree builder placed. The clock port
# buffers, the slices' and banks' tap and delay buffers and the clock gates keep their cells.
proc changeable {node} {
  return [string match clkbuf* $node]
}

lassign [group_ranges] before before_mean
write_ranges $build_dir/${stage_out}_groups_before.txt $before
lassign [spread_of $before] low high
puts [format "clock eco: before, top registers from %.1f to %.1f ps, mean %.1f, spread %.1f ps, aim %.1f ps" $low $high \
  $before_mean [expr {$high - $low}] $clock_eco_skew]
foreach slice [dict keys $group_kind] {
  if {[dict get $group_kind $slice] eq "slice"} {
    puts [format "clock eco: %s clock pin at %.1f ps" $slice \
      [get_property [lindex [dict get $group_pins $slice] 0] arrival_max_rise]]
  }
}

set changes {}
set tried [dict create]
set ranges $before
set mean $before_mean
for {set round 1} {$round <= $clock_eco_rounds} {incr round} {
  lassign [spread_of $ranges] low high
  if {$high - $low <= $clock_eco_skew} {
    break
  }
  lassign [window $mean] start end
  set side_of [dict create]
  dict for {group range} $ranges {
    if {[lindex $range 1] > $end} {
      dict set side_of $group late
    } elseif {[lindex $range 0] < $start} {
      dict set side_of $group early
    }
  }
  # For each group out of the window, the highest changeable buffer on its chain below which
  # every group is out on the same side.
  set picks [dict create]
  dict for {group side} $side_of {
    set pin [lindex [dict get $group_pins $group] 0]
    foreach node [lreverse [clock_chain $pin]] {
      if {![changeable $node] || [dict exists $tried $node,$side]} {
        continue
      }
      set same 1
      foreach other [dict get $node_groups $node] {
        if {![dict exists $side_of $other] || [dict get $side_of $other] ne $side} {
          set same 0
          break
        }
      }
      if {!$same} {
        continue
      }
      set inst [$block findInst $node]
      if {[next_flavour $inst $side] eq ""} {
        continue
      }
      dict set picks $node $side
      break
    }
  }
  if {![dict size $picks]} {
    puts [format "clock eco round %d: window %.1f to %.1f ps, %d groups out, no buffer left to change" $round \
      $start $end [dict size $side_of]]
    break
  }
  set applied [dict create]
  dict for {node side} $picks {
    set inst [$block findInst $node]
    set old [$inst getMaster]
    swap_kept $inst [next_flavour $inst $side]
    dict set applied $node [list $side $old]
    dict set tried $node,$side 1
  }
  # Changes that push a group under them across the other edge, or leave a slower buffer's output
  # slew over the aim, are taken back.
  lassign [group_ranges] ranges mean
  set undone 0
  dict for {node entry} $applied {
    lassign $entry side old
    set inst [$block findInst $node]
    set bad 0
    foreach group [dict get $node_groups $node] {
      lassign [dict get $ranges $group] group_low group_high
      if {($side eq "late" && $group_low < $start) || ($side eq "early" && $group_high > $end)} {
        set bad 1
      }
    }
    if {$side eq "early" && [get_property [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $node]] -filter "direction == output"] slew_max] > $clock_max_slew} {
      set bad 1
    }
    if {$bad} {
      swap_kept $inst $old
      incr undone
    } else {
      lappend changes [list $round $node $side [$old getName] [[$inst getMaster] getName] \
        [llength [dict get $node_groups $node]]]
    }
  }
  if {$undone} {
    lassign [group_ranges] ranges mean
  }
  lassign [spread_of $ranges] new_low new_high
  puts [format "clock eco round %d: window %.1f to %.1f ps, %d groups out, %d buffers changed, %d taken back, spread %.1f ps" \
    $round $start $end [dict size $side_of] [expr {[dict size $applied] - $undone}] $undone [expr {$new_high - $new_low}]]
}

lassign [group_ranges] after after_mean
write_ranges $build_dir/${stage_out}_groups_after.txt $after
lassign [spread_of $after] low high
puts [format "clock eco: after, top registers from %.1f to %.1f ps, spread %.1f ps, %d buffers changed" $low $high \
  [expr {$high - $low}] [llength $changes]]
set text "# round buffer side from to groups\n"
foreach change $changes {
  append text "[join $change { }]\n"
}
write_report $build_dir/${stage_out}_changes.txt $text
foreach {name value} [list before [spread_of $before] after [spread_of $after]] {
  lassign $value low high
  puts [format "clock eco %s: %.1f to %.1f ps, spread %.1f ps" $name $low $high [expr {$high - $low}]]
}

report_stage_slack $build_dir/${stage_out}_timing_$corner.rpt $corner
report_clock_structure $build_dir/${stage_out}_clock_$corner.rpt $corner
write_db $build_dir/$stage_out.odb
