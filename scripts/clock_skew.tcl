source [file join [file dirname [info script]] timing_session.tcl]

# LIMIT
# The target is the tree's skew bound in the level's closure settings.
if {[info exists ::env(MAX_SKEW)]} {
  set max_skew $::env(MAX_SKEW)
} else {
  set closure $flow_dir/${level}_closure.tcl
  if {![file readable $closure]} {
    error "can't read $closure for the skew target"
  }
  source $closure
  set max_skew $clock_max_skew
}
set table [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : ""}]

# SLICE LATENCY
# A slice view carries its internal insertion delay as clock tree path arcs on its clock pin, a
# table by the slew at the pin. A view written before the slice's tree holds zero there.
proc tree_path {cell pin kind slew} {
  set channel [open [get_property [lindex [get_lib_cells */$cell] 0] filename]]
  set text [read $channel]
  close $channel
  if {![regexp -indices "pin\\(\"?$pin\"?\\)" $text at]} {
    error "no pin $pin in the view of $cell"
  }
  set pin_text [string range $text [lindex $at 0] end]
  if {![regexp "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;\\s*cell_rise\\((\\w+)\\)\\s*\\x7b\\s*values\\(\"(\[^\"\]+)\"\\)" \
      $pin_text -> template values]} {
    error "no ${kind}_clock_tree_path on $cell/$pin"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  if {![regexp "lu_table_template\\($template\\)\\s*\\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
    error "no index of $template in the view of $cell"
  }
  set index [split $index ,]
  if {[llength $index] != [llength $values]} {
    error "$template has [llength $index] slews and ${kind}_clock_tree_path [llength $values] values"
  }
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  set low [lindex $index [expr {$i - 1}]]
  set high [lindex $index $i]
  set fraction [expr {($slew - $low) / ($high - $low)}]
  return [expr {[lindex $values [expr {$i - 1}]] + $fraction * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
}

# ARRIVALS
# Late arrivals of the rising edge at every register and bank clock pin, and at each slice's
# clock pin plus the slice's own insertion delay.
set failures 0
set rows {}
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set period [get_property $clock period]
  set registers {}
  set banks {}
  set slices {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    if {$cell eq "pcl_slice"} {
      set slew [get_property $pin slew_max]
      set low [expr {$arrival + [tree_path $cell [get_property $pin lib_pin_name] min $slew]}]
      set high [expr {$arrival + [tree_path $cell [get_property $pin lib_pin_name] max $slew]}]
      lappend slices $low $high
      puts [format "INFO %s %s pin %.1f ps, internal %.1f to %.1f ps" [get_full_name $inst] $name $arrival \
        [expr {$low - $arrival}] [expr {$high - $arrival}]]
    } elseif {[lsearch -exact $sram_cells $cell] >= 0} {
      lappend banks $arrival
    } else {
      lappend registers $arrival
    }
  }
  if {[llength $registers] == 0} {
    puts "INFO $name reaches no register in this mode"
    continue
  }
  set sinks [concat $registers $slices]
  set low [tcl::mathfunc::min {*}$sinks]
  set high [tcl::mathfunc::max {*}$sinks]
  set skew [expr {$high - $low}]
  set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
  set window [expr {0.05 * $period}]
  set bank_range "-"
  if {[llength $banks]} {
    set bank_range [format "%.1f..%.1f" [tcl::mathfunc::min {*}$banks] [tcl::mathfunc::max {*}$banks]]
  }
  set verdict [expr {$skew <= $max_skew ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  set row [format "%-12s %-5s %-3s %-6s %7d %7.1f %7.1f %7.1f %7.1f %6.1f %6.1f %-14s %s" $level $mode $corner $name \
    [expr {[llength $registers] + [llength $slices] / 2}] $low $high $mean $skew $max_skew $window $bank_range $verdict]
  lappend rows $row
}
if {[llength $rows] == 0} {
  error "no clock reaches a register"
}

set header [format "%-12s %-5s %-3s %-6s %7s %7s %7s %7s %7s %6s %6s %-14s %s" level mode cor clock sinks \
  min_ps max_ps mean_ps skew_ps target 5%win banks_ps verdict]
puts $header
foreach row $rows {
  puts $row
}
if {$table ne ""} {
  set fresh [expr {![file exists $table]}]
  set channel [open $table a]
  if {$fresh} {
    puts $channel $header
  }
  foreach row $rows {
    puts $channel $row
  }
  close $channel
}
puts "$failures failures"
exit [expr {$failures > 0}]
