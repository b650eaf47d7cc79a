# Setup at the slow corner with the ideal clocks of a layout before its clock tree. Failing
# endpoints are counted by the unit that the first part of the register's name gives.
proc report_stage_timing {file} {
  set worst [sta::worst_slack_cmd max]
  set total [sta::total_negative_slack_cmd max]
  set channel [open $file w]
  puts $channel [format "corner SS, ideal clocks\nworst setup slack %.1f ps\ntotal negative slack %.1f ps" \
    [expr {$worst * 1e12}] [expr {$total * 1e12}]]

  set units [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [get_property $path endpoint]]
    set unit [regsub {\[[0-9]+\]$} [lindex [split [string map {"\\" ""} $pin] "./"] 0] ""]
    if {![string match u_* $unit] && ![string match g_* $unit]} {
      set unit "(level)"
    }
    set slack [get_property $path slack]
    if {![dict exists $units $unit]} {
      dict set units $unit [list 0 $slack [get_full_name [get_property $path startpoint]] $pin]
    }
    dict set units $unit [lreplace [dict get $units $unit] 0 0 [expr {[lindex [dict get $units $unit] 0] + 1}]]
  }
  puts $channel "\nfailing endpoints by unit: count, worst slack in ps, worst path"
  if {[dict size $units] == 0} {
    puts $channel "  none"
  }
  dict for {unit figures} $units {
    lassign $figures count slack start end
    puts $channel [format "  %-16s %6d %8.1f  %s -> %s" $unit $count $slack $start $end]
  }
  close $channel
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
  puts [format "timing: worst setup slack %.1f ps, total %.1f ps" [expr {$worst * 1e12}] [expr {$total * 1e12}]]
}
