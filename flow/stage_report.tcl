# Reports of a stage with a built clock tree, for the corner of the session.
proc write_report {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

proc captured {command} {
  with_output_to_variable text $command
  return $text
}

# Worst and total slack of both checks, and the worst paths of each.
proc report_stage_slack {file corner} {
  set text [format "corner %s, propagated clocks\n" $corner]
  foreach {check side} {setup max hold min} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
    set failing [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0]]
    append text [format "%-5s worst %8.1f ps  total %10.1f ps  failing endpoints %d\n" $check $worst $total $failing]
    puts [format "timing %s %s: worst %.1f ps, total %.1f ps, failing %d" $corner $check $worst $total $failing]
  }
  foreach side {max min} {
    append text "\n" [captured [list report_checks -path_delay $side -group_path_count 5 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1]]
  }
  write_report $file $text
}

# Latency, skew and slew of the tree, with the slew at every pin of the clock network.
proc report_clock_structure {file corner} {
  set text [format "corner %s\n\n" $corner]
  append text [captured {report_clock_latency -digits 1}]
  append text [captured {report_clock_skew -digits 1}]
  append text [captured {report_clock_skew -hold -digits 1}]
  append text [format "mean register latency %.1f ps\n" [mean_clock_arrival clk [expr {[llength $::corners] > 1 ? $corner : ""}]]]

  set worst [dict create]
  set count [dict create]
  foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {![llength [get_property $pin clocks]]} {
        continue
      }
      set cell [get_property $inst ref_name]
      if {[get_property $inst is_macro]} {
        set kind bank
      } elseif {[string match ICG* $cell]} {
        set kind gate
      } elseif {[get_property $pin is_register_clock]} {
        set kind register
      } else {
        set kind buffer
      }
      set slew [get_property $pin slew_max]
      dict incr count $kind
      if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew [get_full_name $pin]]
      }
    }
  }
  append text "\nclock pin slew: kind, pins, worst in ps, pin\n"
  dict for {kind figures} $worst {
    append text [format "  %-9s %5d %6.1f  %s\n" $kind [dict get $count $kind] {*}$figures]
  }

  append text "\nbank clock arrival, ps\n"
  foreach pin [get_pins -of_objects [get_cells -hier *u_macro] -filter "name == clk"] {
    append text [format "  %-48s %6.1f\n" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }

  set cells [dict create]
  foreach inst [get_cells -hierarchical *] {
    set name [lindex [split [get_full_name $inst] /] end]
    set cell [get_property $inst ref_name]
    if {[string match clkbuf* $name] || [string match bank_* $name]} {
      dict incr cells $cell
    }
  }
  append text "\nclock tree cells\n"
  dict for {cell number} $cells {
    append text [format "  %-24s %5d\n" $cell $number]
  }
  write_report $file $text
}

# Buffers and delay cells of the layout by the step that added them, told by their names.
proc report_buffer_counts {file} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      continue
    }
    set name [lindex [split [$inst getName] /] end]
    set step other
    foreach {prefix label} {clkbuf "clock tree" clkload "clock tree" bank_clock "bank clock" bank_tap "bank clock" hold "hold repair" \
      rebuffer "setup repair" split "setup repair" load_slew "design repair" max_length "design repair" \
      max_cap "design repair" input "port buffer" output "port buffer"} {
      if {[string match $prefix* $name]} {
        set step $label
        break
      }
    }
    dict incr counts $step
  }
  set text "buffers and delay cells by the step that added them\n"
  foreach {name number} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    append text [format "  %-20s %6d\n" $name $number]
  }
  write_report $file $text
  puts "buffers: $counts"
}
