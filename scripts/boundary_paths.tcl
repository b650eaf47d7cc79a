source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl
source $flow_dir/routed_session.tcl
source [file join [file dirname [info script]] path_classes.tcl]

# STAGE
set stage $::env(STAGE)
open_routed_stage $stage
read_spef $build_dir/${stage}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set path_clocks_propagated 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_location {name} {
  set iterm [$::block findITerm $name]
  if {$iterm ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    }
    set box [[$iterm getInst] getBBox]
  } else {
    set bterm [$::block findBTerm $name]
    set box [$bterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# WORST PATH AT EACH SLICE PORT
# For every slice and port group, the worst setup path through the group's pins: its slack, cell
# and wire time, repeaters, and the Manhattan span from its first to its last pin, from which the
# time per micron of the top's part follows.
set groups $::env(PORT_GROUPS)
set channel [open $::env(BOUNDARY_FILE) w]
puts $channel "$::env(LEVEL) $stage, corner $corner, propagated clocks on extracted wires\n"
puts $channel [format "%-12s %-14s %8s %7s %7s %4s %4s %7s %7s %8s  %s" slice group slack_ps cells wire rep lgc top_ps \
  span_um ps_per_um "path"]
foreach slice [lsort [lmap cell [get_cells u_slice*] {get_full_name $cell}]] {
  foreach group $groups {
    set pins [get_pins -quiet $slice/$group]
    if {[llength $pins] == 0} {
      continue
    }
    set direction [get_property [lindex $pins 0] direction]
    set paths [find_timing_paths -path_delay max -through $pins -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $channel [format "%-12s %-14s %8s" $slice $group none]
      continue
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    set first [get_full_name [get_property [lindex $points 0] pin]]
    set last [get_full_name [get_property [lindex $points end] pin]]
    lassign [path_figures $path] stages logic cell_time wire_time
    # The top's part runs from the launch to the slice's input pin, or from the slice's output pin
    # to the capture.
    set top_time 0.0
    foreach point $points {
      set name [get_full_name [get_property $point pin]]
      if {[string match $slice/* $name] && [get_property $point pin] in $pins} {
        set boundary $name
        set boundary_arrival [get_property $point arrival]
      }
    }
    if {$direction eq "input"} {
      set far [get_full_name [get_property [lindex $points 1] pin]]
      set top_time [expr {$boundary_arrival - [get_property [lindex $points 1] arrival]}]
    } else {
      set far $last
      set top_time [expr {[get_property [lindex $points end] arrival] - $boundary_arrival}]
    }
    lassign [pin_location $boundary] x0 y0
    lassign [pin_location $far] x1 y1
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set rate [expr {$span > 0 ? $top_time / $span : 0.0}]
    puts $channel [format "%-12s %-14s %8.1f %7.1f %7.1f %4d %4d %7.1f %7.1f %8.2f  %s -> %s" $slice $group \
      [get_property $path slack] $cell_time $wire_time [expr {$stages - $logic}] $logic $top_time $span $rate \
      $first $last]
  }
}
close $channel
