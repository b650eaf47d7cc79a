set level $::env(LEVEL)
set ::env(FLOW_DIR) [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set ::env(BUILD_ROOT) [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set ::env(BUILD_DIR) $::env(BUILD_ROOT)/$level
source $::env(FLOW_DIR)/platform.tcl

set layout $::env(LAYOUT)
set parasitics $::env(SPEF)
set activity_file $::env(ACTIVITY)
set class_file $::env(CLASS_TABLE)
set summary_file $::env(POWER_SUMMARY)
set block_power [expr {[info exists ::env(BLOCK_POWER)] ? $::env(BLOCK_POWER) : {}}]
foreach file [list $layout $parasitics $activity_file $class_file] {
  if {![file readable $file]} {
    error "can't read $file"
  }
}

# LAYOUT AND PARASITICS
read_def $layout
read_spef $parasitics

# PORTS
# The ports see the drivers and loads of the constraints, and no clock or case analysis.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y -input_transition_rise 0 -input_transition_fall 0 [all_inputs]
set_load 4 [all_outputs]

# ACTIVITY OF THE WORKLOAD
# Each line of the file gives a pin or port, named with dots for hierarchy, its transitions per
# second and its duty. The library's time unit is the picosecond.
set activity [dict create]
set channel [open $activity_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [string map {\\ ""} $name] [list [expr {$density * 1e-12}] $duty]
  }
}
close $channel
set annotated 0
foreach port [get_ports *] {
  set name [string map {\\ "" / .} [get_full_name $port]]
  if {[dict exists $activity $name] && [get_property $port direction] eq "input"} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
    incr annotated
  }
}
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ "" / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density $density -duty $duty
    incr annotated
  }
}
puts "activity: $annotated of [dict size $activity] pins and ports annotated"

# CLASSES
set classes [dict create]
set channel [open $class_file]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name cell class kind stage
  dict set classes [string map {\\ ""} $name] [list $class $kind $stage]
}
close $channel

# POWER BY CLASS
# A macro adds the figure that the level's power analysis gives it, and a hardened block the power
# of its own run, as the sign-off configuration does.
set sums [dict create]
set total 0.0
foreach inst [get_cells *] {
  set name [string map {\\ ""} [get_full_name $inst]]
  if {![dict exists $classes $name]} {
    error "cell $name is in no class of $class_file"
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage power
  set cell [get_property $inst ref_name]
  set added 0.0
  if {[dict exists $memory_mw $cell]} {
    set added [expr {[dict get $memory_mw $cell] * 1e-3}]
  } elseif {[dict exists $block_power $cell]} {
    set added [expr {[dict get $block_power $cell] * 1e-3}]
  }
  set key [dict get $classes $name]
  if {![dict exists $sums $key]} {
    dict set sums $key {0 0.0 0.0 0.0 0.0}
  }
  lassign [dict get $sums $key] number sum_internal sum_switching sum_leakage sum_added
  dict set sums $key [list [incr number] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
    [expr {$sum_leakage + $leakage}] [expr {$sum_added + $added}]]
  set total [expr {$total + $power + $added}]
}

set summary [open $summary_file w]
puts $summary "level $level, $layout, $parasitics, corner $corner"
puts $summary [format "%-11s %-20s %-14s %7s %9s %9s %9s %9s %9s" class kind stage cells internal switching \
  leakage added total]
foreach key [lsort [dict keys $sums]] {
  lassign $key class kind stage
  lassign [dict get $sums $key] number internal switching leakage added
  puts $summary [format "%-11s %-20s %-14s %7d %9.3f %9.3f %9.3f %9.3f %9.3f" $class $kind $stage $number \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$added * 1e3}] \
    [expr {($internal + $switching + $leakage + $added) * 1e3}]]
}
puts $summary [format "total_mw %.3f" [expr {$total * 1e3}]]
close $summary
puts [format "power: %.3f mW in %d classes" [expr {$total * 1e3}] [dict size $sums]]
