# FAILING PATHS BY UNIT, CLASS AND CAUSE
# Times are in the constraints' unit, ps. One row for the worst path into each failing setup endpoint, with the figures that name its
# cause, and a summary by unit, class and cause. Sourced by a timed session, level or flat.

set path_clocks_propagated 1

proc path_unit {name} {
  set name [string map {"\\" ""} $name]
  set parts [split $name "/."]
  set first [regsub {\[[0-9]+\]$} [lindex $parts 0] ""]
  if {[regexp {^u_slice[0-9]*$} $first] && [llength $parts] > 2} {
    return "slice/[regsub {\[[0-9]+\]$} [lindex $parts 1] {}]"
  }
  if {[llength $parts] == 1} {
    return port
  }
  return $first
}

proc path_end_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_property $pin instance] ref_name]
  if {[string match fakeram* $master]} {
    return macro
  }
  if {$master eq "pcl_slice"} {
    return slice
  }
  return reg
}

proc path_threshold {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

# Logic depth counts every cell between the launch and the capture, less buffers and inverters;
# wire is the time from a driver to its load.
proc path_figures {path} {
  set points [get_property $path points]
  set first [get_property [lindex $points 0] pin]
  set stages 0
  set logic 0
  set cell_time 0.0
  set wire_time 0.0
  set fanout 0
  set hold_cells 0
  array set flavours {R 0 L 0 SL 0}
  set previous ""
  set previous_arrival 0.0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set cell_time [expr {$cell_time + $step}]
        set instance [get_property $pin instance]
        set master [get_property $instance ref_name]
        if {$previous ne $first || [get_property $first is_port]} {
          incr stages
          if {![regexp {^(BUF|INV|HB)} $master]} {
            incr logic
          }
          if {[string match *hold* [get_full_name $instance]]} {
            incr hold_cells
          }
        }
        set flavour [path_threshold $master]
        if {$flavour ne ""} {
          incr flavours($flavour)
        }
        set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]]
        set fanout [expr {max($fanout, $loads)}]
      } else {
        set wire_time [expr {$wire_time + $step}]
      }
    }
    set previous $pin
    set previous_arrival $arrival
  }
  # Latencies mean something only once the tree is built.
  set launch 0.0
  set capture 0.0
  if {$::path_clocks_propagated} {
    if {[get_property $first is_register_clock]} {
      set launch [get_property [lindex $points 0] arrival]
    }
    set capture_pin [get_property $path endpoint_clock_pin]
    if {$capture_pin ne "" && ![get_property $capture_pin is_port]} {
      set capture [get_property $capture_pin arrival_max_rise]
    }
  }
  return [list $stages $logic $cell_time $wire_time $fanout $hold_cells $flavours(R) $flavours(L) $flavours(SL) \
    $launch $capture]
}

# The cause is the figure that holds most of the missing time: a launch later than the capture,
# wire over a third of the path, a net of 24 loads or more, hold buffers, RVT cells (about 20% of
# their delay is to be had in LVT), a port's budget, and otherwise the depth of the logic.
proc path_cause {slack kinds figures} {
  lassign $figures stages logic cell_time wire_time fanout hold_cells rvt lvt slvt launch capture
  set total [expr {$cell_time + $wire_time}]
  set causes {}
  if {$launch - $capture > 0.5 * abs($slack)} {
    lappend causes clock
  }
  if {$total > 0 && $wire_time > $total / 3.0} {
    lappend causes wire
  }
  if {$fanout >= 24} {
    lappend causes fanout
  }
  if {$hold_cells > 0} {
    lappend causes hold-buffers
  }
  set cells [expr {$rvt + $lvt + $slvt}]
  if {$cells > 0 && $rvt > $cells / 2 && 0.2 * $cell_time * $rvt / $cells > abs($slack)} {
    lappend causes flavour
  }
  if {"port" in $kinds} {
    lappend causes port-budget
  }
  if {$logic >= 12} {
    lappend causes depth
  }
  if {$causes eq ""} {
    lappend causes depth
  }
  return $causes
}

proc report_path_classes {file title {limit 100000}} {
  set rows {}
  set summary [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set start_kind [path_end_kind $start]
    set end_kind [path_end_kind $end]
    set class "$start_kind>$end_kind"
    set unit [path_unit [get_full_name $end]]
    if {$end_kind eq "port"} {
      set unit [path_unit [get_full_name $start]]
    }
    set figures [path_figures $path]
    set causes [path_cause $slack [list $start_kind $end_kind] $figures]
    lassign $figures stages logic cell_time wire_time fanout hold_cells rvt lvt slvt launch capture
    lappend rows [format "%8.1f %-16s %-10s %-28s %3d %3d %6.1f %6.1f %4d %2d %3d/%d/%d %6.1f %6.1f  %s -> %s" \
      $slack $unit $class [join $causes ,] $stages $logic $cell_time $wire_time \
      $fanout $hold_cells $rvt $lvt $slvt $launch $capture \
      [get_full_name $start] [get_full_name $end]]
    set key [list $unit $class [lindex $causes 0]]
    if {![dict exists $summary $key]} {
      dict set summary $key [list 0 $slack]
    }
    lassign [dict get $summary $key] count worst
    dict set summary $key [list [incr count] [expr {min($worst, $slack)}]]
  }

  set channel [open $file w]
  puts $channel "$title\n"
  puts $channel "failing endpoints by unit, class and first cause: count, worst slack in ps"
  if {[dict size $summary] == 0} {
    puts $channel "  none"
  }
  foreach key [lsort [dict keys $summary]] {
    lassign $key unit class cause
    lassign [dict get $summary $key] count worst
    puts $channel [format "  %-16s %-10s %-13s %6d %8.1f" $unit $class $cause $count $worst]
  }
  puts $channel "\nworst path into each failing endpoint"
  puts $channel [format "%8s %-16s %-10s %-28s %3s %3s %6s %6s %4s %2s %7s %6s %6s  %s" slack unit class causes \
    cell lgc cells wire fan hb R/L/SL launch capt path]
  foreach row $rows {
    puts $channel $row
  }
  close $channel
  puts [format "path classes: %d failing endpoints in %s" [llength $rows] $file]
}

# Worst setup slack at each port of a level, by port name without the bit index.
proc report_port_slack {file title} {
  set worst [dict create]
  foreach port [get_ports *] {
    set slack [get_property $port slack_max]
    if {$slack eq "" || [string match *INF $slack]} {
      continue
    }
    set name [regsub {\[[0-9]+\]$} [get_full_name $port] ""]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slack [get_property $port direction]]
    }
  }
  set channel [open $file w]
  puts $channel "$title\n"
  puts $channel [format "%-14s %-9s %9s" port direction slack_ps]
  foreach name [lsort [dict keys $worst]] {
    lassign [dict get $worst $name] slack direction
    puts $channel [format "%-14s %-9s %9.1f" $name $direction $slack]
  }
  close $channel
}
