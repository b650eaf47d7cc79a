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

# SPARE FLOPS
# A spare flop that is wholly tied carries no data path and is left out of the skew. A used spare
# flop is a register like any other.
source [file join [file dirname [info script]] used_spares.tcl]
set failures 0
set used_spares [read_used_spares]
foreach name $used_spares {
  if {[llength [get_cells -quiet $name]] != 1} {
    puts "FAIL $name is listed as used, but $level has no such cell"
    incr failures
  }
}
set spare_roles [dict create]
proc spare_flop_role {inst} {
  set name [get_full_name $inst]
  if {![dict exists $::spare_roles $name]} {
    lassign [spare_role $name [spare_untied_pins $inst] [expr {$name in $::used_spares}]] role reason
    dict set ::spare_roles $name $role
    if {$role eq "fault"} {
      puts "FAIL $reason"
      incr ::failures
    }
  }
  return [dict get $::spare_roles $name]
}

# ARRIVALS
# Late arrivals of the rising edge at every register and bank clock pin. A level that holds a
# hardened block is measured flat, with the block's netlist, in the flat timing session.
set rows {}
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set period [get_property $clock period]
  set registers {}
  set banks {}
  set spares 0
  set used 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    if {[string match $spare_prefix* [lindex [split [get_full_name $inst] /] end]]} {
      if {[spare_flop_role $inst] eq "spare"} {
        incr spares
        continue
      }
      incr used
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    if {[dict exists $block_libs $cell]} {
      error "[get_full_name $inst] is a hardened block, measure $level flat"
    } elseif {[lsearch -exact $sram_cells $cell] >= 0} {
      lappend banks $arrival
    } else {
      lappend registers $arrival
    }
  }
  puts "INFO $name $spares tied spare flops left out of the skew, $used used or astray counted"
  if {[llength $registers] == 0} {
    puts "INFO $name reaches no register in this mode"
    continue
  }
  set low [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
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
    [llength $registers] $low $high $mean $skew $max_skew $window $bank_range $verdict]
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
