source [file join [file dirname [info script]] timing_session.tcl]
source [file join [file dirname [info script]] scan_path.tcl]

set chains_file $::env(CHAINS)
set hops_file $::env(HOPS)
set summary_file $::env(HOP_SUMMARY)
if {![file readable $chains_file]} {
  error "can't read $chains_file"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAINS
# The stitch's listing: a chain line, then one element a line, a flop or a block's chain.
set chains {}
set channel [open $chains_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+)} $line -> number]} {
    lappend chains $number {}
  } elseif {[regexp {^\s+(\S+)(?:\s+scan_in\[(\d+)\])?$} $line -> name block_chain]} {
    lset chains end [concat [lindex $chains end] [list [list $name $block_chain]]]
  }
}
close $channel

proc element_pin {element direction} {
  lassign $element name block_chain
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "chain element $name is not in the layout"
  }
  if {$block_chain eq ""} {
    set pin [expr {$direction eq "out" ? "QN" : "SI"}]
  } else {
    set pin [expr {$direction eq "out" ? "scan_out\[$block_chain\]" : "scan_in\[$block_chain\]"}]
  }
  return [list $inst [$inst findITerm $pin] [get_pins -of_objects [get_cells $name] -filter "name == $pin"]]
}

proc clock_arrival {inst side} {
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  return [get_property $pin arrival_${side}_rise]
}

# HOPS
# Each hop runs from a flop's QN, or a block's scan output, to the next element's scan input. The
# launch and capture arrivals are the clock's late arrivals at the clock pins, and the hold check
# takes the launch's early one.
set table [open $hops_file w]
puts $table [join {chain position launch capture launch_late_ps launch_early_ps capture_late_ps skew_ps length_um \
  hold_slack_ps hold_cells} \t]
set hops {}
foreach {chain elements} $chains {
  for {set i 0} {$i < [llength $elements] - 1} {incr i} {
    lassign [element_pin [lindex $elements $i] out] launch_inst launch_iterm launch_pin
    lassign [element_pin [lindex $elements [expr {$i + 1}]] in] capture_inst capture_iterm capture_pin
    lassign [$launch_iterm getAvgXY] found launch_x launch_y
    lassign [$capture_iterm getAvgXY] found capture_x capture_y
    set length [expr {(abs($launch_x - $capture_x) + abs($launch_y - $capture_y)) / double($dbu)}]
    set launch_late [clock_arrival $launch_inst max]
    set launch_early [clock_arrival $launch_inst min]
    set capture_late [clock_arrival $capture_inst max]
    set skew [expr {$launch_late eq "" ? "" : $capture_late - $launch_late}]
    set slack [get_property $capture_pin slack_min]
    lassign [hold_cells_in_front $capture_pin] cells buffers
    set row [list $chain $i [$launch_inst getName] [$capture_inst getName] $launch_late $launch_early $capture_late \
      $skew $length $slack $cells]
    puts $table [join [lmap value $row {expr {[string is double -strict $value] && ![string is integer $value] ? \
      [format %.2f $value] : $value}}] \t]
    lappend hops $row
  }
}
close $table

# SUMMARY
# Hops out of a block have no launch arrival at this level and are counted apart.
proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}
set summary [open $summary_file w]
puts $summary "level $level, mode $mode, corner $corner, $layout, $parasitics"
set block_hops 0
set lengths {}
foreach hop $hops {
  lassign $hop chain position launch capture launch_late launch_early capture_late skew length slack cells
  if {$skew eq ""} {
    incr block_hops
    puts $summary [format "block hop %s -> %s: %.1f um, hold slack %.1f ps, %d hold cells" $launch $capture $length \
      $slack $cells]
    continue
  }
  lappend lengths $length
}
puts $summary [format "flop hops %d, block hops %d, hop length mean %.1f um, 95%% %.1f um, longest %.1f um" \
  [llength $lengths] $block_hops [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}] \
  [percentile $lengths 0.95] [percentile $lengths 1.0]]

puts $summary "\nskew is capture less launch, late arrivals at the clock pins"
puts $summary [format "%-16s %6s %8s %8s %9s %9s %9s" "skew, ps" hops padded cells "length" "slack" "slack p5"]
set edges {-1e9 -40 -20 -10 -5 0 5 10 20 40 80 1e9}
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  set count 0
  set padded 0
  set cells_total 0
  set bin_lengths {}
  set slacks {}
  foreach hop $hops {
    lassign $hop chain position launch capture launch_late launch_early capture_late skew length slack cells
    if {$skew eq "" || $skew < $low || $skew >= $high} {
      continue
    }
    incr count
    incr padded [expr {$cells > 0}]
    incr cells_total $cells
    lappend bin_lengths $length
    lappend slacks $slack
  }
  set label [format "%s to %s" [expr {$low < -1e6 ? "" : $low}] [expr {$high > 1e6 ? "" : $high}]]
  if {$count} {
    puts $summary [format "%-16s %6d %8d %8d %9.1f %9.1f %9.1f" $label $count $padded $cells_total \
      [expr {[tcl::mathop::+ {*}$bin_lengths] / $count}] [expr {[tcl::mathop::+ {*}$slacks] / $count}] \
      [percentile $slacks 0.05]]
  } else {
    puts $summary [format "%-16s %6d" $label 0]
  }
}

set later 0
set later_padded 0
set later_cells 0
set cells_all 0
foreach hop $hops {
  lassign $hop chain position launch capture launch_late launch_early capture_late skew length slack cells
  incr cells_all $cells
  if {$skew ne "" && $skew > 0} {
    incr later
    incr later_padded [expr {$cells > 0}]
    incr later_cells $cells
  }
}
puts $summary [format "\ncapture later than launch: %d hops, %d of them padded with %d hold cells; hold cells on all hops %d" \
  $later $later_padded $later_cells $cells_all]
close $summary
puts "hops: [llength $hops], table $hops_file"
