# CLOCK ECO ON THE ROUTED TOP
# The tree is balanced on the placement's wire estimate, and each routed clock net then comes out
# a few picoseconds faster or slower than estimated. Along the deepest branches, on the west of
# the spine, these errors added up to 22 ps late while the east leaves came out 5 to 9 ps early,
# so that the top's registers spread over 43 ps at SS where the tree had built 23 ps (run record
# Clock branches of release 1.3). This stage reads the spread on extracted wires and takes it
# back by the threshold flavour of tree buffers: a late branch's buffer to the next faster
# flavour, an early one's to the next slower. The session holds SS and FF, since the wires, which
# one set of extraction rules gives every corner, weigh more at FF: a window met at SS alone left
# the top's registers over 44 ps at FF (closure20-6). The flavours share their layout, so no cell moves
# and no wire changes, and the extracted parasitics stay valid for the new cells.
#
# The cell taken is the highest one on the tree below which every leaf group lies outside the
# window on the same side, so that a common cause upstream is mended once. A change that pushes
# any group under it out of the window on the other side, or a slower buffer whose output slew
# passes the tree's slew aim, is taken back. The window is centred on the mean of the top's
# registers at each corner. The rounds leave the buffers above a slice's clock pin alone; a step
# of its own then aims each slice's pin from the top's latest register. Spare flops are left out,
# as in the skew checks. The scan hops that the changed branches clock are timed again at FF, and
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

# Late rising arrival at a clock pin at one corner of the session, in ps.
proc arrival {pin corner} {
  global corners
  if {[llength $corners] == 1} {
    return [get_property $pin arrival_max_rise]
  }
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising arrival at [get_full_name $pin] at $corner"
  }
  return $late
}

# Earliest and latest register arrival of each group of the top at each corner, in ps, and the
# mean arrival of all the top's registers at each corner.
proc group_ranges {} {
  global group_pins group_kind corners
  set ranges [dict create]
  set means [dict create]
  foreach corner $corners {
    set sum 0.0
    set count 0
    dict for {group pins} $group_pins {
      if {[dict get $group_kind $group] eq "slice"} {
        continue
      }
      set arrivals {}
      foreach pin $pins {
        lappend arrivals [arrival $pin $corner]
      }
      set sum [expr {$sum + [tcl::mathop::+ {*}$arrivals]}]
      incr count [llength $arrivals]
      dict set ranges $group $corner [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    dict set means $corner [expr {$sum / $count}]
  }
  return [list $ranges $means]
}

proc spread_of {ranges corner} {
  set lows {}
  set highs {}
  dict for {group range} $ranges {
    lappend lows [lindex [dict get $range $corner] 0]
    lappend highs [lindex [dict get $range $corner] 1]
  }
  return [list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]]
}

proc write_ranges {file ranges} {
  global group_kind group_pins corners
  set channel [open $file w]
  puts $channel "# group kind sinks [join [lmap corner $corners {string cat min_ps_$corner " " max_ps_$corner}]]"
  dict for {group range} $ranges {
    set values {}
    foreach corner $corners {
      lappend values {*}[lmap value [dict get $range $corner] {format %.2f $value}]
    }
    puts $channel [format "%s %s %d %s" $group [dict get $group_kind $group] [llength [dict get $group_pins $group]] \
      [join $values]]
  }
  close $channel
}

proc spread_text {ranges} {
  global corners
  set parts {}
  foreach corner $corners {
    lassign [spread_of $ranges $corner] low high
    lappend parts [format "%s %.1f to %.1f ps, spread %.1f ps" $corner $low $high [expr {$high - $low}]]
  }
  return [join $parts "; "]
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
  if {![regexp {^((?:BUF|ICG)\w+)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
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

# The cells that the stage may change: the buffers that the tree builder placed and the clock
# gates. At 1.3 GHz three gated groups stayed late with every buffer below their gates already
# SLVT (development run closure20-1), so a gate changes flavour as a buffer does. The clock port
# buffers and the slices' and banks' tap and delay buffers keep their cells here.
proc changeable {node} {
  return [expr {[string match clkbuf* $node] || [string match *u_icg* $node]}]
}

# SLICES AT SEVERAL CORNERS
# A slice's registers lie from its pin arrival plus the view's longest insertion, under the late
# derate, back over the slice's own spread. Its cost at a corner is the span of its registers and
# the top's together. The slices below a buffer are judged by the largest of their costs at every
# corner, and then by the sum of those costs.
proc slice_window {slice corner} {
  global group_pins slice_insertions slice_register_spread
  set last [expr {[arrival [lindex [dict get $group_pins $slice] 0] $corner] + [dict get $slice_insertions $slice $corner]}]
  return [list [expr {$last - [dict get $slice_register_spread $corner]}] $last]
}

proc slice_cost {slices} {
  global slice_pin_corners top_windows
  set worst 0.0
  set sum 0.0
  foreach slice $slices {
    foreach corner $slice_pin_corners {
      lassign [dict get $top_windows $corner] low high
      lassign [slice_window $slice $corner] first last
      set span [expr {max($high, $last) - min($low, $first)}]
      set worst [expr {max($worst, $span)}]
      set sum [expr {$sum + $span}]
    }
  }
  return [list $worst $sum]
}

# Whether the first cost is lower than the second by more than a tenth of a picosecond.
proc cost_below {first second} {
  lassign $first worst sum
  lassign $second other_worst other_sum
  return [expr {$worst < $other_worst - 0.1 || ($worst < $other_worst + 0.1 && $sum < $other_sum - 0.1)}]
}

# Steps a buffer's flavour while a step lowers the cost of the slices below it, and returns the
# number of steps. A slower buffer must keep its output slew within the tree's aim.
proc step_slice_buffer {node slices} {
  global block changes clock_max_slew
  set inst [$block findInst $node]
  set output [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $node]] -filter "direction == output"]
  set steps 0
  while {1} {
    set best [slice_cost $slices]
    set best_side ""
    foreach side {early late} {
      set next [next_flavour $inst $side]
      if {$next eq ""} {
        continue
      }
      set old [$inst getMaster]
      swap_kept $inst $next
      set cost [slice_cost $slices]
      set slew [get_property $output slew_max]
      swap_kept $inst $old
      if {[cost_below $cost $best] && ($side eq "late" || $slew <= $clock_max_slew)} {
        set best $cost
        set best_side $side
      }
    }
    if {$best_side eq ""} {
      return $steps
    }
    set old [$inst getMaster]
    swap_kept $inst [next_flavour $inst $best_side]
    lappend changes [list slices $node $best_side [$old getName] [[$inst getMaster] getName] [llength $slices]]
    incr steps
  }
}

# Each clock in turn, clk first, with its own groups, window and rounds.
set changes {}
foreach eco_clock $clock_eco_clocks {
  set suffix [expr {$eco_clock eq "clk" ? "" : "_$eco_clock"}]
  puts "clock eco: clock $eco_clock"
  # LEAF GROUPS AND THE BUFFERS ABOVE THEM
  set group_pins [dict create]
  set group_kind [dict create]
  set node_groups [dict create]
  # Groups are the registers of each leaf cell, under a gate too, so that one late leaf of a gate's
  # registers can be taken faster alone: a gate copy of six registers spread over 15 ps at SS by
  # itself (closure20-8).
  lassign [register_groups [get_clocks $eco_clock] leaf] registers spares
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

  lassign [group_ranges] before before_mean
  write_ranges $build_dir/${stage_out}_groups_before$suffix.txt $before
  puts [format "clock eco: before, top registers at %s, aim %.1f ps" [spread_text $before] $clock_eco_skew]
  foreach slice [dict keys $group_kind] {
    if {[dict get $group_kind $slice] eq "slice"} {
      set pin [lindex [dict get $group_pins $slice] 0]
      puts "clock eco: $slice clock pin at [join [lmap eco_corner $corners {format {%s %.1f ps} $eco_corner [arrival $pin $eco_corner]}] {, }]"
    }
  }

  set tried [dict create]
  set ranges $before
  set mean $before_mean
  for {set round 1} {$round <= $clock_eco_rounds} {incr round} {
    # A group is late if it passes the window's end at some corner and early if it starts before
    # the window at some corner; a group that is both is left alone.
    set wide 0
    foreach eco_corner $corners {
      lassign [spread_of $ranges $eco_corner] low high
      if {$high - $low > $clock_eco_skew} {
        set wide 1
      }
      dict set windows $eco_corner [window [dict get $mean $eco_corner]]
    }
    if {!$wide} {
      break
    }
    set side_of [dict create]
    dict for {group range} $ranges {
      set late 0
      set early 0
      foreach eco_corner $corners {
        lassign [dict get $windows $eco_corner] start end
        lassign [dict get $range $eco_corner] group_low group_high
        if {$group_high > $end} {
          set late 1
        }
        if {$group_low < $start} {
          set early 1
        }
      }
      if {$late && !$early} {
        dict set side_of $group late
      } elseif {$early && !$late} {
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
      puts [format "clock eco round %d: %d groups out, no buffer left to change" $round [dict size $side_of]]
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
        foreach eco_corner $corners {
          lassign [dict get $windows $eco_corner] start end
          lassign [dict get $ranges $group $eco_corner] group_low group_high
          if {($side eq "late" && $group_low < $start) || ($side eq "early" && $group_high > $end)} {
            set bad 1
          }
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
    puts [format "clock eco round %d: %d groups out, %d buffers changed, %d taken back, %s" $round [dict size $side_of] \
      [expr {[dict size $applied] - $undone}] $undone [spread_text $ranges]]
  }


  if {$eco_clock eq "clk" && [info exists slice_pin_corners]} {
    # SLICE PINS AT SEVERAL CORNERS
    # The 4K part's slice clock paths hold more wire than the top's tree, which speeds up by about
    # 1.7 from SS to FF. Aimed at SS alone, the slices' latest registers ended 8 ps past the top's
    # latest at SS and 29 ps past it at FF (trial4k-3), so each slice is aimed at every corner of the
    # session at once. The buffers that serve several slices and nothing else step first, from the
    # root down, and then each slice's own buffers.
    lassign [group_ranges] top_ranges
    set top_windows [dict create]
    foreach eco_corner $slice_pin_corners {
      dict set top_windows $eco_corner [spread_of $top_ranges $eco_corner]
    }
    set slices {}
    set slice_insertions [dict create]
    dict for {slice kind} $group_kind {
      if {$kind eq "slice"} {
        lappend slices $slice
        foreach eco_corner $slice_pin_corners {
          dict set slice_insertions $slice $eco_corner \
            [expr {$clock_late_derate * [view_insertion [get_property [get_cells $slice] ref_name] $eco_corner max]}]
        }
      }
    }
    set slice_before [dict create]
    foreach slice $slices {
      dict set slice_before $slice [lmap eco_corner $slice_pin_corners {arrival [lindex [dict get $group_pins $slice] 0] $eco_corner}]
    }
    set shared {}
    dict for {node groups} $node_groups {
      set only_slices [expr {[llength $groups] > 1}]
      foreach group $groups {
        if {$group ni $slices} {
          set only_slices 0
        }
      }
      if {$only_slices} {
        set pin [lindex [dict get $group_pins [lindex $groups 0]] 0]
        lappend shared [list $node $groups [lsearch [lreverse [clock_chain $pin]] $node]]
      }
    }
    foreach entry [lsort -integer -index 2 $shared] {
      lassign $entry node groups
      set steps [step_slice_buffer $node $groups]
      if {$steps} {
        puts [format "clock eco: %s, which serves %s, %d flavour steps" $node [join $groups {, }] $steps]
      }
    }
    foreach slice $slices {
      set pin [lindex [dict get $group_pins $slice] 0]
      set steps 0
      foreach node [lreverse [clock_chain $pin]] {
        if {[dict get $node_groups $node] eq [list $slice]} {
          incr steps [step_slice_buffer $node [list $slice]]
        }
      }
      set parts {}
      foreach eco_corner $slice_pin_corners before_arrival [dict get $slice_before $slice] {
        lassign [dict get $top_windows $eco_corner] low high
        lassign [slice_window $slice $eco_corner] first last
        lappend parts [format "%s pin %.1f to %.1f ps, registers %.1f to %.1f against the top's %.1f to %.1f" \
          $eco_corner $before_arrival [arrival $pin $eco_corner] $first $last $low $high]
      }
      puts [format "clock eco: %s, %s, span with the top at most %.1f ps, %d own buffer steps" $slice \
        [join $parts "; "] [lindex [slice_cost [list $slice]] 0] $steps]
    }
  }

  if {$eco_clock eq "clk" && ![info exists slice_pin_corners]} {
    # SLICE PINS
    # Routing moved the slices' clock pins by up to 11 ps at SS (closure20-1), and their registers came
    # out 7 to 10 ps behind the top's mean (closure20-3), where the tree's delay buffers, each worth
    # 22 ps, cannot level them. Each slice's latest register is aimed a margin ahead of the top's
    # latest one: its pin at that time less the view's longest insertion delay, under the late
    # derate as flat timing reads it (the view's figure is without derate, and came within 1.4 ps of
    # flat timing so). The buffers that serve that slice alone (its delay, tap and pin buffers) move
    # one flavour at a time, and a change that takes the pin past the aim by more than the tolerance
    # is taken back.
    lassign [spread_of [lindex [group_ranges] 0] $setup_corner] top_low top_high
    # Buffers that serve several slices and nothing else, as the pair buffers of a mirror tree do,
    # move first: one flavour at a time while every slice below lies beyond the tolerance on the same
    # side of its aim. A step that takes one of them past its aim by more than the tolerance is
    # taken back.
    set slice_aims [dict create]
    dict for {slice kind} $group_kind {
      if {$kind eq "slice"} {
        set cell [get_property [get_cells $slice] ref_name]
        dict set slice_aims $slice [expr {$top_high - $slice_pin_margin - $clock_late_derate * [view_insertion $cell $setup_corner max]}]
      }
    }
    dict for {node groups} $node_groups {
      set only_slices [expr {[llength $groups] > 1}]
      foreach group $groups {
        if {![dict exists $slice_aims $group]} {
          set only_slices 0
        }
      }
      if {!$only_slices} {
        continue
      }
      set moved 0
      while {1} {
        set errors [lmap slice $groups {expr {[arrival [lindex [dict get $group_pins $slice] 0] $setup_corner] - [dict get $slice_aims $slice]}}]
        if {[tcl::mathfunc::max {*}$errors] < -$slice_pin_tolerance} {
          set side early
        } elseif {[tcl::mathfunc::min {*}$errors] > $slice_pin_tolerance} {
          set side late
        } else {
          break
        }
        set inst [$block findInst $node]
        set next [next_flavour $inst $side]
        if {$next eq ""} {
          break
        }
        set old [$inst getMaster]
        swap_kept $inst $next
        set errors [lmap slice $groups {expr {[arrival [lindex [dict get $group_pins $slice] 0] $setup_corner] - [dict get $slice_aims $slice]}}]
        if {($side eq "early" && [tcl::mathfunc::max {*}$errors] > $slice_pin_tolerance) ||
            ($side eq "late" && [tcl::mathfunc::min {*}$errors] < -$slice_pin_tolerance)} {
          swap_kept $inst $old
          break
        }
        lappend changes [list slices $node $side [$old getName] [$next getName] [llength $groups]]
        incr moved
      }
      if {$moved} {
        puts [format "clock eco: %s, which serves %s, %d flavour steps" $node [join $groups {, }] $moved]
      }
    }
    dict for {slice kind} $group_kind {
      if {$kind ne "slice"} {
        continue
      }
      set pin [lindex [dict get $group_pins $slice] 0]
      set cell [get_property [get_cells $slice] ref_name]
      set insertion [expr {$clock_late_derate * [view_insertion $cell $setup_corner max]}]
      set aim [expr {$top_high - $slice_pin_margin - $insertion}]
      set before_level [arrival $pin $setup_corner]
      set side [expr {$before_level < $aim ? "early" : "late"}]
      set sign [expr {$side eq "early" ? 1 : -1}]
      set own {}
      foreach node [clock_chain $pin] {
        if {[dict get $node_groups $node] eq [list $slice]} {
          lappend own $node
        }
      }
      set moved 0
      foreach node $own {
        while {$sign * ($aim - [arrival $pin $setup_corner]) > $slice_pin_tolerance} {
          set inst [$block findInst $node]
          set next [next_flavour $inst $side]
          if {$next eq ""} {
            break
          }
          set old [$inst getMaster]
          swap_kept $inst $next
          if {$sign * ([arrival $pin $setup_corner] - $aim) > $slice_pin_tolerance} {
            swap_kept $inst $old
            break
          }
          lappend changes [list slices $node $side [$old getName] [$next getName] 1]
          incr moved
        }
      }
      puts [format "clock eco: %s clock pin from %.1f to %.1f ps, aim %.1f ps (top's latest register %.1f, insertion %.1f), %d buffers changed" \
        $slice $before_level [arrival $pin $setup_corner] $aim $top_high $insertion $moved]
    }
  }

  lassign [group_ranges] after after_mean
  write_ranges $build_dir/${stage_out}_groups_after$suffix.txt $after
  puts [format "clock eco: after, top registers at %s, %d cells changed in all" [spread_text $after] [llength $changes]]
  puts "clock eco before: [spread_text $before]"
  puts "clock eco after: [spread_text $after]"
}

set text "# round buffer side from to groups\n"
foreach change $changes {
  append text "[join $change { }]\n"
}
write_report $build_dir/${stage_out}_changes.txt $text
report_stage_slack $build_dir/${stage_out}_timing_$corner.rpt $corner
report_clock_structure $build_dir/${stage_out}_clock_$corner.rpt $corner
write_db $build_dir/$stage_out.odb
