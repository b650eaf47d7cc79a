set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set slice_netlist $::env(SLICE_NETLIST)
set top_spef $::env(TOP_SPEF)
set slice_spef $::env(SLICE_SPEF)
set modes $::env(MODES)
set sdc_pattern $::env(SDC_PATTERN)
set top_report [expr {[info exists ::env(TOP_REPORT)] ? $::env(TOP_REPORT) : ""}]
set table [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : ""}]
set platform_dir $::env(PLATFORM_DIR)
set_thread_count 4
foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef] {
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
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_liberty $library_dir/$macro.lib
}

read_verilog $top_netlist
read_verilog $slice_netlist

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

# MODES
set failures 0
set rows {}
foreach mode $modes {
  set sdc [string map [list MODE $mode] $sdc_pattern]
  if {![file readable $sdc]} {
    error "can't read $sdc"
  }
  link_design malinau_pcl
  set slices {}
  foreach cell [get_cells u_slice*] {
    lappend slices [get_full_name $cell]
  }
  if {[llength $slices] != 4} {
    error "[llength $slices] slice instances linked"
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
  set_propagated_clock [all_clocks]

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
}

set header [format "%-5s %-3s %-5s %9s %11s %9s  %s" mode cor check wns_ps tns_ps top_ps verdict]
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
