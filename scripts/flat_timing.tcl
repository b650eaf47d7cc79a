set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set slice_netlist $::env(SLICE_NETLIST)
set top_spef $::env(TOP_SPEF)
set slice_spef $::env(SLICE_SPEF)
set modes $::env(MODES)
set sdc_pattern $::env(SDC_PATTERN)
set top_report [expr {[info exists ::env(TOP_REPORT)] ? $::env(TOP_REPORT) : ""}]
set table [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : ""}]
set skew_table [expr {[info exists ::env(SKEW_TABLE)] ? $::env(SKEW_TABLE) : ""}]
set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "timing skew"}]
set paths_file [expr {[info exists ::env(PATHS_FILE)] ? $::env(PATHS_FILE) : ""}]
if {$paths_file ne ""} {
  source [file join [file dirname [info script]] path_classes.tcl]
}
set budgets_file [expr {[info exists ::env(BUDGETS_FILE)] ? $::env(BUDGETS_FILE) : ""}]
if {$budgets_file ne ""} {
  source [file join [file dirname [info script]] port_budgets.tcl]
}
set platform_dir $::env(PLATFORM_DIR)
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "malinau_pcl"}]
set_thread_count 4
set inputs [list $top_netlist $slice_netlist $top_spef $slice_spef]
set closure $::env(FLOW_DIR)/${level}_closure.tcl
lappend inputs $closure
foreach file $inputs {
  if {![file readable $file]} {
    error "can't read $file"
  }
}
puts "INFO flat timing at $corner of $top_netlist with $slice_netlist, parasitics $top_spef and $slice_spef for each slice"

# LIBRARIES
# The slice links from its netlist, so no view of it is read.
set library_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] {
      # A later second view of one group at the fast corner is left out, as in the flow.
      if {![string match *250407* $file]} {
        read_liberty $file
      }
    }
  }
}
source $::env(FLOW_DIR)/$level.tcl
foreach macro [lsort -unique [concat fakeram_256x64 $sram_cells]] {
  read_liberty $library_dir/$macro.lib
}
set slice_count [expr {[info exists slice_rows] ? 2 * [llength $slice_rows] : 4}]

read_verilog $top_netlist
read_verilog $slice_netlist

# SKEW TARGET
# The top's tree bound and hold margins in its closure settings hold for the whole hierarchy.
# A spare flop that is wholly tied carries no data path, so it is left out of the skew. The top's
# used spares, which an ECO lists, are registers like any other.
source $closure
if {"skew" in $checks} {
  set max_skew $clock_max_skew
  source [file join [file dirname [info script]] used_spares.tcl]
  set used_spares [read_used_spares]
}
set spare_faults 0
set spare_roles [dict create]
proc spare_flop_role {inst} {
  set name [get_full_name $inst]
  if {![dict exists $::spare_roles $name]} {
    set listed [expr {$name in $::used_spares}]
    lassign [spare_role $name [spare_untied_pins $inst] $listed] role reason
    dict set ::spare_roles $name $role
    if {$role eq "fault"} {
      puts "FAIL $reason"
      incr ::spare_faults
    }
  }
  return [dict get $::spare_roles $name]
}

# TOP SIGN-OFF FIGURES
# The report's figures are flat pairs of a name and a number, read here without a JSON package,
# which the layout tool's Tcl may lack.
set signoff_figures [dict create]
if {$top_report ne ""} {
  set channel [open $top_report]
  set report [read $channel]
  close $channel
  if {![regexp {"figures"\s*:\s*\{([^\}]*)\}} $report -> pairs]} {
    error "$top_report holds no figures"
  }
  foreach {match name value} [regexp -all -inline {"([A-Za-z0-9_]+)"\s*:\s*(-?[0-9.eE+-]+)} $pairs] {
    dict set signoff_figures $name $value
  }
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}
proc part_of {pin} {
  if {[regexp {^(u_slice[0-9]+)/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return top
}

# CLOCK SKEW
# Late rising arrivals at every register clock pin of the hierarchy, grouped by the top and each
# slice. The banks of both levels are listed apart, because their clock pins are placed early on
# purpose to give the read data its time.
set skew_failures 0
set skew_rows {}
proc skew_row {mode part clock values period} {
  global corner
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [format "%-5s %-3s %-6s %-8s %7d %7.1f %7.1f %7.1f %7.1f" $mode $corner $clock $part [llength $values] \
    $low $high $mean [expr {$high - $low}]]
}
proc range_text {values} {
  if {[llength $values] == 0} {
    return "-"
  }
  return [format "%.1f..%.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
# The leaf buffer on a clock pin, and the clock gate above it if there is one.
proc clock_driver {pin} {
  set leaf ""
  for {set step 0} {$step < 64} {incr step} {
    set driver ""
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set driver [get_cells -of_objects $other]
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [get_property $driver ref_name]
    if {$leaf eq ""} {
      set leaf "[get_full_name $driver] $cell"
    }
    if {[string match ICG* $cell]} {
      return "$leaf under gate [get_full_name $driver]"
    }
    if {![string match BUF* $cell] && ![string match INV* $cell]} {
      return "$leaf under $cell [get_full_name $driver]"
    }
    set pin [get_pins [get_full_name $driver]/A]
  }
  return "$leaf on the plain tree"
}

proc clock_skew {mode} {
  global corner max_skew skew_failures skew_rows
  set parts top
  foreach cell [get_cells u_slice*] {
    lappend parts [get_full_name $cell]
  }
  set mode_rows 0
  foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    set period [get_property $clock period]
    set registers [dict create]
    set banks [dict create]
    set unclocked 0
    set spares 0
    set used 0
    set top_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [get_cells -of_objects $pin]
      if {[string match $::spare_prefix* [lindex [split [get_full_name $inst] /] end]]} {
        if {[spare_flop_role $inst] eq "spare"} {
          incr spares
          continue
        }
        incr used
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        incr unclocked
        continue
      }
      set part [part_of $pin]
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict lappend banks $part $arrival
      } else {
        dict lappend registers $part $arrival
        if {$part eq "top"} {
          lappend top_pins [list $arrival $pin]
        }
      }
    }
    if {$unclocked} {
      puts "INFO $mode $corner $name $unclocked register clock pins without an arrival"
    }
    puts "INFO $mode $corner $name $spares tied spare flops left out of the skew, $used used or astray counted"
    if {[dict size $registers] == 0} {
      puts "INFO $mode $corner $name reaches no register"
      continue
    }

    set all {}
    foreach part $parts {
      if {![dict exists $registers $part]} {
        continue
      }
      set values [dict get $registers $part]
      lappend all {*}$values
      set bank_values [expr {[dict exists $banks $part] ? [dict get $banks $part] : {}}]
      set row [skew_row $mode $part $name $values $period]
      lappend skew_rows [format "%s %6s %6s %-14s" $row - - [range_text $bank_values]]
      if {$part ne "top"} {
        set entry {}
        foreach load [get_pins -of_objects [get_nets $part/clk]] {
          if {[get_property $load direction] eq "input" && ![get_property $load is_hierarchical]} {
            lappend entry [get_property $load arrival_max_rise]
          }
        }
        puts [format "INFO %s %s %s %s clock entry %s ps" $mode $corner $name $part [range_text $entry]]
      }
    }
    set bank_values {}
    foreach part [dict keys $banks] {
      lappend bank_values {*}[dict get $banks $part]
    }
    set row [skew_row $mode all $name $all $period]
    set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    set verdict [expr {$skew <= $max_skew ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr skew_failures
    }
    lappend skew_rows [format "%s %6.1f %6.1f %-14s %s" $row $max_skew [expr {0.05 * $period}] [range_text $bank_values] $verdict]
    incr mode_rows

    # Earliest and latest top registers of five different gates or the plain tree, with the
    # cells that clock them.
    set top_pins [lsort -real -index 0 $top_pins]
    foreach {label pins} [list earliest $top_pins latest [lreverse $top_pins]] {
      set seen {}
      foreach entry $pins {
        lassign $entry arrival pin
        set driver [clock_driver $pin]
        set source [lrange $driver 2 end]
        if {$source in $seen} {
          continue
        }
        lappend seen $source
        puts [format "INFO %s %s %s %s top register %.1f ps %s driven by %s" $mode $corner $name $label $arrival \
          [get_full_name $pin] $driver]
        if {[llength $seen] == 5} {
          break
        }
      }
    }
  }
  if {$mode_rows == 0} {
    error "no clock reaches a register in $mode"
  }
}

# MODES
set failures 0
set rows {}
foreach mode $modes {
  set sdc [string map [list MODE $mode] $sdc_pattern]
  if {![file readable $sdc]} {
    error "can't read $sdc"
  }
  link_design $design
  set slices {}
  foreach cell [get_cells u_slice*] {
    lappend slices [get_full_name $cell]
  }
  if {[llength $slices] != $slice_count} {
    error "[llength $slices] slice instances linked"
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
  set_propagated_clock [all_clocks]

  if {"skew" in $checks} {
    if {$mode eq [lindex $modes 0]} {
      foreach name $used_spares {
        if {[llength [get_cells -quiet $name]] != 1} {
          puts "FAIL $name is listed as used, but the top has no such cell"
          incr spare_faults
        }
      }
    }
    clock_skew $mode
  }
  if {"timing" ni $checks} {
    continue
  }

  foreach {check side} {setup max hold min} {
    set worst [ps [sta::worst_slack_cmd $side]]
    set total [ps [sta::total_negative_slack_cmd $side]]
    set key ${check}_slack_${mode}_${corner}_ns
    set signoff "-"
    if {[dict exists $signoff_figures $key]} {
      set signoff [format %.1f [expr {1000 * [dict get $signoff_figures $key]}]]
    } elseif {$top_report ne ""} {
      set signoff "none"
    }

    # Worst path of each kind that crosses a slice edge, among the worst of every endpoint.
    set crossing [dict create]
    set paths [find_timing_paths -path_delay $side -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      puts [format "INFO %s %s %s worst path: %.1f ps, %s -> %s" $mode $corner $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    foreach path $paths {
      set from [part_of [get_property $path startpoint]]
      set to [part_of [get_property $path endpoint]]
      if {$from eq $to} {
        continue
      }
      set kind [expr {$from eq "top" ? "into" : ($to eq "top" ? "out of" : "between")}]
      if {![dict exists $crossing $kind]} {
        dict set crossing $kind [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
    set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    lappend rows [format "%-5s %-3s %-5s %9.1f %11.1f %9s  %s" $mode $corner $check $worst $total $signoff $verdict]

    # HOLD MARGINS
    # At the hold corner the flow's margins are judged apart at scan inputs and at every other
    # endpoint. A class with no endpoint among the worst paths holds at least the last one's slack.
    if {$side eq "min" && [info exists hold_corner] && $corner eq $hold_corner} {
      foreach {class margin} [list hold_fn $hold_margin hold_si $scan_hold_margin] {
        set class_worst ""
        foreach path $paths {
          set scan_input [string match */SI [get_full_name [get_property $path endpoint]]]
          if {$scan_input == ($class eq "hold_si")} {
            set class_worst [get_property $path slack]
            break
          }
        }
        set bound ""
        if {$class_worst eq "" && [llength $paths]} {
          set class_worst [get_property [lindex $paths end] slack]
          set bound ">"
        }
        if {$class_worst eq ""} {
          puts "INFO $mode $corner $class no endpoint"
          continue
        }
        set verdict [expr {$class_worst >= $margin ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
          incr failures
        }
        lappend rows [format "%-5s %-3s %-7s %7s %11s %9s  %s at least %.0f ps" $mode $corner $class \
          $bound[format %.1f $class_worst] - - $verdict $margin]
      }
    }
    foreach kind {into "out of" between} {
      if {[dict exists $crossing $kind]} {
        lassign [dict get $crossing $kind] slack start end
        puts [format "INFO %s %s %s worst path %s a slice: %.1f ps, %s -> %s" $mode $corner $check $kind $slack $start $end]
      } else {
        puts "INFO $mode $corner $check no path $kind a slice among the worst of each endpoint"
      }
    }
  }
  report_checks -path_delay max -through [get_pins -hierarchical u_slice*/*] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  if {$paths_file ne ""} {
    report_path_classes [string map [list MODE $mode] $paths_file] "flat hierarchy, mode $mode, corner $corner"
  }
  if {$budgets_file ne "" && $mode eq "func"} {
    report_port_budgets $budgets_file "slice port shares of the top, flat, mode $mode, corner $corner" \
      [get_property [get_clocks clk] period]
  }
}

proc write_table {file header rows} {
  puts $header
  foreach row $rows {
    puts $row
  }
  if {$file eq ""} {
    return
  }
  set fresh [expr {![file exists $file]}]
  set channel [open $file a]
  if {$fresh} {
    puts $channel $header
  }
  foreach row $rows {
    puts $channel $row
  }
  close $channel
}

if {"skew" in $checks} {
  write_table $skew_table [format "%-5s %-3s %-6s %-8s %7s %7s %7s %7s %7s %6s %6s %-14s %s" mode cor clock part \
    sinks min_ps max_ps mean_ps skew_ps target 5%win banks_ps verdict] $skew_rows
  puts "$spare_faults spare faults"
  puts "$skew_failures skew failures"
}
if {"timing" in $checks} {
  write_table $table [format "%-5s %-3s %-5s %9s %11s %9s  %s" mode cor check wns_ps tns_ps top_ps verdict] $rows
  puts "$failures timing failures"
}
exit [expr {$failures + $skew_failures + $spare_faults > 0}]
