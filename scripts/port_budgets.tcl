# SLICE PORT BUDGETS FROM FLAT TIMING
# For each slice port, the share of the period that the top takes, counted as the slice's own
# constraints count it: from the mean clock arrival at the slice's registers. An input's share is
# its latest (or earliest) arrival at the pin; an output's is the period less the time from the
# mean arrival to the latest required time at the pin. The worst bit of any slice stands for a port.

proc slice_mean_arrival {slice} {
  set values {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $slice/* $name]} {
      continue
    }
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || [string match *INF $late] || [string match *INF $early]} {
      continue
    }
    lappend values [expr {($early + $late) / 2.0}]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc report_port_budgets {file title period} {
  set shares [dict create]
  foreach slice [lsort -unique [lmap cell [get_cells u_slice*] {get_full_name $cell}]] {
    set mean [slice_mean_arrival $slice]
    foreach pin [get_pins $slice/*] {
      set port [get_property $pin lib_pin_name]
      if {$port in {clk}} {
        continue
      }
      set direction [get_property $pin direction]
      set group [regsub {\[[0-9]+\]$} $port ""]
      set late [get_property $pin arrival_max]
      set early [get_property $pin arrival_min]
      if {$late eq "" || [string match *INF $late]} {
        continue
      }
      if {$direction eq "input"} {
        set max_share [expr {$late - $mean}]
        set min_share [expr {$early - $mean}]
      } else {
        set required_slack [get_property $pin slack_max]
        if {$required_slack eq "" || [string match *INF $required_slack]} {
          continue
        }
        set max_share [expr {$period + $mean - ($late + $required_slack)}]
        set min_share ""
      }
      set slack [get_property $pin slack_max]
      if {$slack eq "" || [string match *INF $slack]} {
        set slack ""
      }
      if {![dict exists $shares $group]} {
        dict set shares $group [list $max_share $min_share "$slice/$port" $direction $slack "$slice/$port"]
        continue
      }
      lassign [dict get $shares $group] worst least worst_pin direction tightest tightest_pin
      if {$slack ne "" && ($tightest eq "" || $slack < $tightest)} {
        set tightest $slack
        set tightest_pin "$slice/$port"
      }
      if {$max_share > $worst} {
        set worst $max_share
        set worst_pin "$slice/$port"
      }
      if {$min_share ne "" && $min_share < $least} {
        set least $min_share
      }
      dict set shares $group [list $worst $least $worst_pin $direction $tightest $tightest_pin]
    }
  }
  set channel [open $file w]
  puts $channel "$title\n"
  puts $channel [format "%-14s %-9s %9s %9s  %-26s %9s  %s" group direction max_ps min_ps "worst pin" slack_ps \
    "tightest pin"]
  foreach name [lsort [dict keys $shares]] {
    lassign [dict get $shares $name] worst least pin direction tightest tightest_pin
    set least_text [expr {$least eq "" ? "-" : [format %.1f $least]}]
    set slack_text [expr {$tightest eq "" ? "-" : [format %.1f $tightest]}]
    puts $channel [format "%-14s %-9s %9.1f %9s  %-26s %9s  %s" $name $direction $worst $least_text $pin \
      $slack_text $tightest_pin]
  }
  close $channel
}
