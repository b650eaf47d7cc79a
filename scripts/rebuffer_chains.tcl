source [file join [file dirname [info script]] timing_session.tcl]

set class_file $::env(CLASS_TABLE)
set summary_file $::env(CHAIN_SUMMARY)
set side_margin [expr {[info exists ::env(SIDE_MARGIN)] ? $::env(SIDE_MARGIN) : 20}]
if {![file readable $class_file]} {
  error "can't read $class_file"
}

# REBUFFERS AND THEIR STAGES
# Keyed by the plain name, with the layout's escaped name kept for searches.
set stages [dict create]
set escaped [dict create]
set channel [open $class_file]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name cell class kind stage
  if {$kind eq "rebuffer"} {
    dict set stages [string map {\\ ""} $name] $stage
    dict set escaped [string map {\\ ""} $name] $name
  }
}
close $channel

proc output_pin {inst} {
  return [get_pins -of_objects $inst -filter "direction == output"]
}
# Input pins on the output's net, with each output port there counted as a load too.
proc loads_of {inst} {
  set net [get_nets -quiet -of_objects [output_pin $inst]]
  if {$net in {"" NULL}} {
    return {}
  }
  set ports [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  return [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [lrepeat $ports port]]
}
proc is_rebuffer {inst} {
  return [dict exists $::stages [get_full_name $inst]]
}

# LINKS
# A rebuffer whose output drives exactly one cell, and that cell a rebuffer, is a link of a chain.
set next [dict create]
set one_rebuffer_load 0
set only_rebuffer_load 0
set dangling {}
foreach name [dict keys $stages] {
  set inst [get_cells [dict get $escaped $name]]
  if {![llength $inst]} {
    error "rebuffer $name is not in the layout"
  }
  set loads [loads_of $inst]
  if {![llength $loads]} {
    lappend dangling $name
    continue
  }
  set rebuffer_loads [lmap pin $loads {expr {$pin ne "port" && [is_rebuffer [get_cells -of_objects $pin]] ? $pin : [continue]}}]
  if {[llength $rebuffer_loads] == 1} {
    incr one_rebuffer_load
  }
  if {[llength $loads] == 1 && [llength $rebuffer_loads] == 1} {
    incr only_rebuffer_load
    dict set next $name [get_full_name [get_cells -of_objects [lindex $loads 0]]]
  }
}
set heads [dict keys $next]
foreach name [dict values $next] {
  set heads [lsearch -all -inline -not -exact $heads $name]
}

# Slack of a pin that no constrained path passes stands as 1e6 ps.
proc bounded {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : 1e6}]
}

# CHAINS
# Each chain runs from its head to the last rebuffer. The root is the driver of the head's input,
# and the chain sits on a side path when its end has more setup slack than the root by the margin,
# so the root's critical load is elsewhere.
set chains {}
foreach head $heads {
  set members [list $head]
  while {[dict exists $next [lindex $members end]]} {
    lappend members [dict get $next [lindex $members end]]
  }
  set tail [get_cells [dict get $escaped [lindex $members end]]]
  set end_slack [get_property [output_pin $tail] slack_max]
  set input [get_pins -of_objects [get_cells [dict get $escaped $head]] -filter "direction == input"]
  set root [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  set root_slack [expr {[llength $root] ? [get_property $root slack_max] : [get_property $input slack_max]}]
  set root_loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == input"]]
  set chain_stages [lsort -unique [lmap member $members {dict get $stages $member}]]
  lappend chains [list [llength $members] [bounded $end_slack] [bounded $root_slack] $root_loads $chain_stages $head]
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

set summary [open $summary_file w]
puts $summary "level $level, mode $mode, corner $corner, $layout, $parasitics"
puts $summary [format "rebuffers %d, driving one rebuffer among their loads %d, driving one rebuffer alone %d" \
  [dict size $stages] $one_rebuffer_load $only_rebuffer_load]
puts $summary [format "rebuffers driving nothing %d: %s" [llength $dangling] [join $dangling " "]]
puts $summary [format "chains %d, holding %d rebuffers, %d with other loads on their root's net" [llength $chains] \
  [expr {[llength $chains] + $only_rebuffer_load}] [llength [lsearch -all -inline -not -index 3 -integer $chains 1]]]
# Every rebuffer by the setup slack through it, by the stage that added it.
set edges {-1e9 0 20 50 100 200 1e5 1e9}
puts $summary "\nrebuffers by setup slack at their output, ps, by stage (the last column unconstrained)"
puts $summary [format "  %-8s %s%8s" stage [join [lmap low [lrange $edges 0 end-2] high [lrange $edges 1 end-1] \
  {format "%8s" [expr {$low < -1e6 ? "<$high" : ">=$low"}]}] ""] none]
foreach stage [lsort -unique [dict values $stages]] {
  set counts [lrepeat [expr {[llength $edges] - 1}] 0]
  dict for {name rebuffer_stage} $stages {
    if {$rebuffer_stage ne $stage} {
      continue
    }
    set slack [bounded [get_property [output_pin [get_cells [dict get $escaped $name]]] slack_max]]
    for {set i 0} {$slack >= [lindex $edges [expr {$i + 1}]]} {incr i} {}
    lset counts $i [expr {[lindex $counts $i] + 1}]
  }
  puts $summary [format "  %-8s %s" $stage [join [lmap count $counts {format "%8d" $count}] ""]]
}

puts $summary "\nchain length: chains, rebuffers, end slack lowest / median / highest in ps, on side paths, root fanout median"
foreach length [lsort -integer -unique [lmap chain $chains {lindex $chain 0}]] {
  set ends {}
  set side 0
  set fanouts {}
  foreach chain $chains {
    lassign $chain members end_slack root_slack root_loads
    if {$members != $length} {
      continue
    }
    lappend ends $end_slack
    incr side [expr {$end_slack - $root_slack > $side_margin}]
    lappend fanouts $root_loads
  }
  puts $summary [format "  %3d %6d %6d %8.1f %8.1f %8.1f %6d %6d" $length [llength $ends] [expr {$length * [llength $ends]}] \
    [percentile $ends 0] [percentile $ends 0.5] [percentile $ends 1] $side [percentile $fanouts 0.5]]
}
puts $summary "\nchains by the stages of their rebuffers: chains, rebuffers, on side paths"
set by_stage [dict create]
foreach chain $chains {
  lassign $chain members end_slack root_slack root_loads chain_stages
  set key [join $chain_stages +]
  if {![dict exists $by_stage $key]} {
    dict set by_stage $key {0 0 0}
  }
  lassign [dict get $by_stage $key] count cells side
  dict set by_stage $key [list [incr count] [incr cells $members] [incr side [expr {$end_slack - $root_slack > $side_margin}]]]
}
dict for {key figures} $by_stage {
  puts $summary [format "  %-20s %6d %6d %6d" $key {*}$figures]
}
puts $summary "\nlongest chains: rebuffers, end slack, root slack, root fanout, head"
foreach chain [lrange [lsort -integer -decreasing -index 0 $chains] 0 9] {
  lassign $chain members end_slack root_slack root_loads chain_stages head
  puts $summary [format "  %3d %8.1f %8.1f %4d  %s (%s)" $members $end_slack $root_slack $root_loads $head [join $chain_stages +]]
}
close $summary
puts "rebuffer chains: [llength $chains], summary $summary_file"
