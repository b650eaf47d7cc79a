set level $::env(LEVEL)
set ::env(FLOW_DIR) [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set ::env(BUILD_ROOT) [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
source $::env(FLOW_DIR)/$level.tcl
set layouts $::env(LAYOUTS)
set class_file $::env(CLASS_TABLE)
set bin_width $::env(BIN)
set summary_file $::env(SPINE_SUMMARY)
set ranges [expr {[info exists ::env(RANGES)] ? $::env(RANGES) : {}}]
if {![file readable $class_file]} {
  error "can't read $class_file"
}

# CLASSES
# The final database's classes, grouped. A cell that a later stage removed is in no class.
set groups [dict create logic own flop own {clock gate} own tie own repair repair hold hold {clock tree} clock eco own]
set classes [dict create]
set channel [open $class_file]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name cell class kind
  if {[dict exists $groups $class]} {
    dict set classes $name [list [dict get $groups $class] $kind]
  }
}
close $channel
set group_names {own repair hold clock removed}

set summary [open $summary_file w]
foreach entry $layouts {
  lassign [split $entry =] label file
  if {![file readable $file]} {
    error "can't read $file"
  }
  if {[ord::get_db_block] ne "NULL"} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  read_db $file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # SPINE BAND
  # Between the hardened blocks below the die's centre and those above it.
  set die [$block getDieArea]
  set bottom [$die yMin]
  set top [$die yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $block_cells} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < [$die yCenter]} {
      set bottom [expr {max($bottom, [$box yMax])}]
    } else {
      set top [expr {min($top, [$box yMin])}]
    }
  }
  set bin [expr {round($bin_width * $dbu)}]
  set bins [expr {int(ceil(double([$die xMax]) / $bin))}]

  # FREE ROWS AND CELLS BY BIN
  # Rows are cut round the macros already, so their area is the free area. A cell's area is shared
  # between the bins that it overlaps.
  set free [lrepeat $bins 0.0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box yMax] > $top} {
      continue
    }
    for {set i [expr {[$box xMin] / $bin}]} {$i <= ([$box xMax] - 1) / $bin} {incr i} {
      set overlap [expr {min([$box xMax], ($i + 1) * $bin) - max([$box xMin], $i * $bin)}]
      lset free $i [expr {[lindex $free $i] + double($overlap) * [$box getDY] / $dbu / $dbu}]
    }
  }
  set area [dict create]
  set rebuffers [lrepeat $bins 0]
  foreach group $group_names {
    dict set area $group [lrepeat $bins 0.0]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $bottom || [$box yMax] > $top} {
      continue
    }
    set name [$inst getName]
    set group [expr {[dict exists $classes $name] ? [lindex [dict get $classes $name] 0] : "removed"}]
    if {[dict exists $classes $name] && [lindex [dict get $classes $name] 1] eq "rebuffer"} {
      set centre [expr {min($bins - 1, ([$box xMin] + [$box xMax]) / 2 / $bin)}]
      lset rebuffers $centre [expr {[lindex $rebuffers $centre] + 1}]
    }
    set row [dict get $area $group]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= ([$box xMax] - 1) / $bin && $i < $bins} {incr i} {
      set overlap [expr {min([$box xMax], ($i + 1) * $bin) - max([$box xMin], $i * $bin)}]
      lset row $i [expr {[lindex $row $i] + double($overlap) * [$box getDY] / $dbu / $dbu}]
    }
    dict set area $group $row
  }

  # REPORT
  puts $summary [format "%s: %s, spine from y %.1f to %.1f um, bins of %g um" $label $file \
    [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] $bin_width]
  puts $summary [format "%-13s %8s %6s %6s %6s %6s %7s %6s %9s" "x, um" "free um2" own repair hold clock removed total \
    rebuffers]
  for {set i 0} {$i < $bins} {incr i} {
    set room [lindex $free $i]
    if {$room <= 0} {
      continue
    }
    set line [format "%5d to %-5d %8.1f" [expr {$i * $bin / $dbu}] [expr {($i + 1) * $bin / $dbu}] $room]
    set used 0.0
    foreach group $group_names {
      set value [lindex [dict get $area $group] $i]
      set used [expr {$used + $value}]
      append line [format " %6.1f" [expr {100.0 * $value / $room}]]
    }
    puts $summary [append line [format " %6.1f %9d" [expr {100.0 * $used / $room}] [lindex $rebuffers $i]]]
  }

  # Totals over the whole spine and over each range of bins asked for, in um.
  foreach range [concat [list [list 0 [expr {$bins * $bin_width}]]] $ranges] {
    lassign $range low high
    set room 0.0
    set used 0.0
    set count 0
    set shares {}
    foreach group $group_names {
      set sum 0.0
      for {set i [expr {int($low / $bin_width)}]} {$i < min($bins, int($high / $bin_width))} {incr i} {
        set sum [expr {$sum + [lindex [dict get $area $group] $i]}]
      }
      lappend shares $sum
      set used [expr {$used + $sum}]
    }
    for {set i [expr {int($low / $bin_width)}]} {$i < min($bins, int($high / $bin_width))} {incr i} {
      set room [expr {$room + [lindex $free $i]}]
      incr count [lindex $rebuffers $i]
    }
    set line [format "%5g to %-5g %8.1f" $low $high $room]
    foreach sum $shares {
      append line [format " %6.1f" [expr {100.0 * $sum / $room}]]
    }
    puts $summary [append line [format " %6.1f %9d" [expr {100.0 * $used / $room}] $count]]
  }
  puts $summary ""
  puts "spine $label: $file"
}
close $summary
