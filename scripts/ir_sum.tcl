package require json

lassign $argv slice_run top_run supply scale table combined
if {$table eq ""} {
  error "usage: ir_sum.tcl SLICE_RUN TOP_RUN SUPPLY_V SCALE TABLE \[COMBINED_DIR\]"
}
if {![string is double -strict $supply] || $supply <= 0 || ![string is double -strict $scale] || $scale <= 0} {
  error "supply '$supply' and scale '$scale' must be positive numbers"
}
set limit_pct 3.0
set nets {VDD VSS}
set failures {}

proc fail {text} {
  lappend ::failures $text
}

proc number {text what} {
  if {![string is double -strict $text]} {
    error "$what: '$text' is not a number"
  }
  return $text
}

# SIGN-OFF REPORTS
proc read_report {run} {
  set path [file join $run report.json]
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[catch {json::json2dict $text} report]} {
    error "$path: can't read it as JSON"
  }
  foreach key {top figures checks} {
    if {![dict exists $report $key]} {
      error "$path: no '$key'"
    }
  }
  foreach check {power ir} {
    if {![dict exists $report checks $check items]} {
      error "$path: the run has no $check check"
    }
  }
  return $report
}

proc figure {report name path} {
  if {![dict exists $report figures $name]} {
    error "$path: no figure $name"
  }
  return [number [dict get $report figures $name] "$path figure $name"]
}

proc item_text {report check name path} {
  foreach item [dict get $report checks $check items] {
    if {[dict get $item name] eq $name} {
      return [dict get $item text]
    }
  }
  error "$path: no item $name in the $check check"
}

proc notes {report check} {
  if {[dict exists $report checks $check notes]} {
    return [dict get $report checks $check notes]
  }
  return {}
}

# A run's power is the peak when its activity was counted over the workload's peak traffic alone, which
# the bench brackets with its traffic_start_ns and traffic_end_ns figures in the log of the run that gave
# the activity, and which the power check then notes. Over a whole run, the table loads before the
# traffic dilute the activity, so that power is below the peak.
proc power_window {report path run} {
  set power [figure $report power_mw $path]
  set counted [figure $report workload_ns $path]
  set log [file join $run activity run.log]
  set channel [open $log]
  set text [read $channel]
  close $channel
  foreach name {start end} {
    if {![regexp -line "^FIGURE traffic_${name}_ns (\\S+)$" $text -> $name]} {
      error "$log: no FIGURE traffic_${name}_ns"
    }
    number [set $name] "$log traffic_${name}_ns"
  }
  set traffic [expr {$end - $start}]
  if {$traffic <= 0} {
    error "$path: peak traffic from $start to $end ns"
  }
  set text [item_text $report power total $path]
  if {![regexp {on the run (\S+), mode (\S+), corner (\S+)} $text -> workload mode corner]} {
    error "$path: can't read the power item '$text'"
  }
  set peak 0
  foreach note [notes $report power] {
    if {[regexp {activity is counted from (\S+) to (\S+) ns} $note -> from to]} {
      set peak [expr {abs($from - $start) < 0.5 && abs($to - $end) < 0.5 && abs($counted - $traffic) < 1.0}]
    }
  }
  return [dict create power $power counted $counted start $start end $end traffic $traffic peak $peak \
            workload [string trimright $workload ,] mode [string trimright $mode ,] corner $corner]
}

proc net_item {report net path supply} {
  set text [item_text $report ir drop/$net $path]
  if {![regexp {^([0-9.eE+-]+) % \(at most ([0-9.]+)\), ([0-9.eE+-]+) mV at (.+)$} $text -> pct limit mv place]} {
    error "$path: can't read the drop item '$text'"
  }
  set report_supply [expr {$pct > 0 ? $mv / $pct / 10.0 : $supply}]
  if {abs($report_supply - $supply) > 0.01 * $supply} {
    error "$path: drop/$net gives $mv mV as $pct %, so a supply of $report_supply V, not $supply V"
  }
  return [dict create pct $pct limit $limit mv $mv place $place]
}

# VOLTAGES
# Each row is a supply pin of an instance, with its location in um and its voltage.
proc read_voltages {path net supply} {
  set channel [open $path]
  gets $channel header
  set columns [split [string map {" " ""} $header] ,]
  foreach {name key} {Instance instance Xlocation x Ylocation y Voltage volts} {
    set index($key) [lsearch -exact $columns $name]
    if {$index($key) < 0} {
      close $channel
      error "$path: no $name column in '$header'"
    }
  }
  set rows {}
  set line_number 1
  while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line ,]
    if {[llength $fields] != [llength $columns]} {
      close $channel
      error "$path line $line_number: can't read '$line'"
    }
    foreach key {x y volts} {
      set value($key) [lindex $fields $index($key)]
      if {![string is double -strict $value($key)]} {
        close $channel
        error "$path line $line_number: can't read '$line'"
      }
    }
    set drop [expr {$net eq "VSS" ? $value(volts) : $supply - $value(volts)}]
    lappend rows [string map {\\ {}} [lindex $fields $index(instance)]] $value(x) $value(y) $drop
  }
  close $channel
  if {[llength $rows] == 0} {
    error "$path holds no pins"
  }
  return $rows
}

proc worst {rows} {
  set found {}
  set largest -1e9
  foreach {instance x y drop} $rows {
    if {$drop > $largest} {
      set largest $drop
      set found [list $instance $x $y $drop]
    }
  }
  return $found
}

# The drop file must be the one that the report judged.
proc agree {rows item path net} {
  set measured [expr {1000.0 * [lindex [worst $rows] 3]}]
  set reported [dict get $item mv]
  if {abs($measured - $reported) > 0.006 * $reported + 0.001} {
    error "$path: worst $net drop is [format %.3f $measured] mV in the file and $reported mV in the report"
  }
}

# BOTH LEVELS
set slice_report [read_report $slice_run]
set top_report [read_report $top_run]
set slice_path [file join $slice_run report.json]
set top_path [file join $top_run report.json]
set slice_cell [dict get $slice_report top]
set levels [list $slice_cell $slice_run $slice_report $slice_path [dict get $top_report top] $top_run $top_report $top_path]

# The top counts each slice as one current source of the slice run's power.
set counted_slice ""
foreach note [notes $top_report power] {
  if {[regexp "each $slice_cell counts with the (\[0-9.\]+) mW" $note -> counted_slice]} {
    break
  }
}
if {$counted_slice eq ""} {
  error "$top_path: the power notes don't say what power each $slice_cell counts with"
}
set slice_power [figure $slice_report power_mw $slice_path]
if {abs($counted_slice - $slice_power) > 0.005 * $slice_power + 0.01} {
  fail "the top counts each $slice_cell with $counted_slice mW, and the slice run $slice_run gives $slice_power mW"
}

# Instances of the slice in the top, from the top's power table
set instances_file [file join $top_run power instances.tsv]
set channel [open $instances_file]
gets $channel header
if {[lrange [split $header \t] 0 1] ne {instance cell}} {
  error "$instances_file: no instance and cell columns in '$header'"
}
set slice_instances {}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] instance cell
  if {$cell eq $slice_cell} {
    dict set slice_instances $instance 1
  }
}
close $channel
if {[dict size $slice_instances] == 0} {
  error "$instances_file: no instance of $slice_cell"
}

# PEAK POWER AND SCALE
# A static drop is linear in the load current, so the drop at a higher power is the measured one times the
# ratio of the powers. SLICE_PEAK_MW and TOP_PEAK_MW give the peak of a run that was not counted over the
# peak traffic, and the ratio of totals then stands in for a current whose spread is unchanged.
set unit {}
foreach {cell run report path} $levels {
  set window [power_window $report $path $run]
  set variable [expr {$cell eq $slice_cell ? "SLICE_PEAK_MW" : "TOP_PEAK_MW"}]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set peak [number $::env($variable) $variable]
    set source "$variable"
  } elseif {[dict get $window peak]} {
    set peak [dict get $window power]
    set source "the run itself, counted over the peak traffic"
  } else {
    set peak [dict get $window power]
    set source "nowhere, so the run's own power stands in"
    fail [format "%s: power %.2f mW counted over %.0f ns of %s, of which the peak traffic is %.0f ns (%.1f%%); give\
      %s or count the activity from traffic_start_ns to traffic_end_ns" $cell [dict get $window power] \
      [dict get $window counted] [dict get $window workload] [dict get $window traffic] \
      [expr {100.0 * [dict get $window traffic] / [dict get $window counted]}] $variable]
  }
  dict set unit $cell [dict merge $window [dict create run $run peak_mw $peak source $source \
    ratio [expr {$peak / [dict get $window power]}]]]
}

# SLICE PLACEMENT
# Die size of the slice and the origin and orientation of each of its instances, in um
proc read_def {path cell} {
  set channel [open $path]
  set units ""
  set die ""
  set placed {}
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
      continue
    }
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp "^\\s*- (\\S+) $cell \\+ (?:PLACED|FIXED) \\( (-?\\d+) (-?\\d+) \\) (N|FN|FS|S) " $line -> name x y orient]} {
      lappend placed [string map {\\ {}} $name] $x $y $orient
    }
  }
  close $channel
  if {$units eq "" || $die eq ""} {
    error "$path: no UNITS or DIEAREA line"
  }
  set scaled {}
  foreach {name x y orient} $placed {
    lappend scaled $name [expr {double($x) / $units}] [expr {double($y) / $units}] $orient
  }
  return [list [lmap value $die {expr {double($value) / $units}}] $scaled]
}

# Only a map at a known peak is drawn.
dict for {cell u} $unit {
  if {[string match nowhere* [dict get $u source]]} {
    set combined ""
  }
}
if {$combined ne ""} {
  lassign [read_def [file join $slice_run layout final.def] $slice_cell] slice_die
  lassign $slice_die x0 y0 x1 y1
  set slice_width [expr {$x1 - $x0}]
  set slice_height [expr {$y1 - $y0}]
  lassign [read_def [file join $top_run layout final.def] $slice_cell] top_die placements
  if {[llength $placements] / 4 != [dict size $slice_instances]} {
    error "$top_run/layout/final.def places [expr {[llength $placements] / 4}] of the\
      [dict size $slice_instances] $slice_cell instances"
  }
  file mkdir $combined
}

# The top's drop everywhere and each slice's own drop on top of the top's drop at that slice, both at
# the scaled power, in the sign-off's voltage format, so that ir_map.tcl draws the die at scale 1.
proc write_combined {path net supply rows_top rows_slice top_scale slice_scale placements die} {
  lassign $die x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set under {}
  foreach {name origin_x origin_y orient} $placements {
    dict set under $name ""
  }
  set out [open $path w]
  puts $out "Instance,Terminal,Layer,X location,Y location,Voltage"
  foreach {instance x y drop} $rows_top {
    if {[dict exists $under $instance]} {
      dict set under $instance $drop
      continue
    }
    set total [expr {$drop * $top_scale}]
    puts $out [format "%s,%s,,%.4f,%.4f,%.6f" $instance $net $x $y [expr {$net eq "VSS" ? $total : $supply - $total}]]
  }
  foreach {name origin_x origin_y orient} $placements {
    set base [expr {[dict get $under $name] * $top_scale}]
    foreach {instance x y drop} $rows_slice {
      set u [expr {$x - $x0}]
      set v [expr {$y - $y0}]
      if {$orient in {FN S}} {
        set u [expr {$width - $u}]
      }
      if {$orient in {FS S}} {
        set v [expr {$height - $v}]
      }
      set total [expr {$base + $drop * $slice_scale}]
      puts $out [format "%s/%s,%s,,%.4f,%.4f,%.6f" $name $instance $net [expr {$origin_x + $u}] \
        [expr {$origin_y + $v}] [expr {$net eq "VSS" ? $total : $supply - $total}]]
    }
  }
  close $out
}

# DROPS
set rows_out {}
foreach net $nets {
  set slice_item [net_item $slice_report $net $slice_path $supply]
  set top_item [net_item $top_report $net $top_path $supply]
  set slice_file [file join $slice_run ir $net.voltage.csv]
  set top_file [file join $top_run ir $net.voltage.csv]
  set slice_rows [read_voltages $slice_file $net $supply]
  set top_rows [read_voltages $top_file $net $supply]
  agree $slice_rows $slice_item $slice_file $net
  agree $top_rows $top_item $top_file $net

  set slice_worst [worst $slice_rows]
  set slice_drop [lindex $slice_worst 3]

  # Slice instances and the top's own cells
  set at_slices {}
  set own {}
  set seen {}
  foreach {instance x y drop} $top_rows {
    if {[dict exists $slice_instances $instance]} {
      lappend at_slices $instance $x $y $drop
      dict set seen $instance 1
    } else {
      lappend own $instance $x $y $drop
    }
  }
  if {[dict size $seen] != [dict size $slice_instances]} {
    error "$top_file: [dict size $seen] of the [dict size $slice_instances] $slice_cell instances have a pin"
  }
  set top_worst [worst $at_slices]
  set own_worst [worst $own]

  set slice_ratio [dict get $unit $slice_cell ratio]
  set top_ratio [dict get $unit [dict get $top_report top] ratio]
  set at_peak [expr {$slice_drop * $slice_ratio + [lindex $top_worst 3] * $top_ratio}]
  set own_peak [expr {[lindex $own_worst 3] * $top_ratio}]
  set rail_peak [expr {max($at_peak, $own_peak)}]
  set rail_scaled [expr {$scale * $rail_peak}]
  set rail_pct [expr {100.0 * $rail_scaled / $supply}]
  lappend rows_out [list $net $slice_drop $slice_worst $top_worst $own_worst $at_peak $own_peak $rail_scaled $rail_pct]
  if {$combined ne ""} {
    write_combined [file join $combined $net.voltage.csv] $net $supply $top_rows $slice_rows \
      [expr {$scale * $top_ratio}] [expr {$scale * $slice_ratio}] $placements $slice_die
  }
  if {$rail_pct > $limit_pct} {
    fail [format "%s: %.2f mV (%.3f%% of %.2f V) at %.2f times peak power, against %.1f%%" $net \
      [expr {1000 * $rail_scaled}] $rail_pct $supply $scale $limit_pct]
  }
}

# REPORT
set lines {}
lappend lines [format "IR drop of both levels at %s times peak power, supply %.3f V, limit %.1f%% (%.2f mV) per rail" \
  $scale $supply $limit_pct [expr {10.0 * $limit_pct * $supply}]]
lappend lines "Static drop is linear in the load current, so each level's drop is scaled by $scale times its peak power"
lappend lines "over the power of its sign-off run. Each slice adds its own drop to the top's drop at its current source."
lappend lines ""
foreach {cell run report path} $levels {
  set u [dict get $unit $cell]
  lappend lines "$cell run $run"
  lappend lines [format "  power %.2f mW on %s, mode %s, corner %s, activity counted over %.1f ns" [dict get $u power] \
    [dict get $u workload] [dict get $u mode] [dict get $u corner] [dict get $u counted]]
  lappend lines [format "  peak traffic %.1f to %.1f ns (%.1f ns)" [dict get $u start] [dict get $u end] [dict get $u traffic]]
  lappend lines [format "  peak %.2f mW from %s, scale %.4f = %s x %.2f / %.2f" [dict get $u peak_mw] [dict get $u source] \
    [expr {$scale * [dict get $u ratio]}] $scale [dict get $u peak_mw] [dict get $u power]]
}
lappend lines ""
set slice_scale [expr {$scale * [dict get $unit $slice_cell ratio]}]
set top_scale [expr {$scale * [dict get $unit [dict get $top_report top] ratio]}]
lappend lines [format "%-4s %9s %9s %-9s %10s %10s %10s %8s %7s  %s" rail slice_mV top_mV at slice_x top_x sum_x \
  sum_% limit% verdict]
foreach row $rows_out {
  lassign $row net slice_drop slice_worst top_worst own_worst at_peak own_peak rail_scaled rail_pct
  lappend lines [format "%-4s %9.3f %9.3f %-9s %10.3f %10.3f %10.3f %8.3f %7.1f  %s" $net \
    [expr {1000 * $slice_drop}] [expr {1000 * [lindex $top_worst 3]}] [lindex $top_worst 0] \
    [expr {1000 * $slice_drop * $slice_scale}] [expr {1000 * [lindex $top_worst 3] * $top_scale}] \
    [expr {1000 * $rail_scaled}] $rail_pct $limit_pct [expr {$rail_pct > $limit_pct ? "FAIL" : "PASS"}]]
}
lappend lines "slice_mV and top_mV are each run's worst drop at its own power, the top's at a slice's current source."
lappend lines "The _x columns are scaled to $scale times peak power, and sum_% is the rail's worst in % of the supply."
foreach row $rows_out {
  lassign $row net slice_drop slice_worst top_worst own_worst at_peak own_peak rail_scaled rail_pct
  lappend lines [format "%s worst in the slice %.3f mV at %s (%s, %s), of the top's own cells %.3f mV at %s (%s, %s) scaled" \
    $net [expr {1000 * $slice_drop * $slice_scale}] {*}[lrange $slice_worst 0 2] \
    [expr {1000 * $own_peak * $scale}] {*}[lrange $own_worst 0 2]]
}
if {$combined ne ""} {
  lappend lines "COMBINED $combined"
}
# The maps take their scale from these lines, and only where the peak is known.
foreach {cell run report path} $levels {
  if {![string match nowhere* [dict get $unit $cell source]]} {
    lappend lines [format "SCALE %s %.6f %s" $cell [expr {$scale * [dict get $unit $cell ratio]}] $run]
  }
}
foreach text $failures {
  lappend lines "FAIL $text"
}
if {[llength $failures] == 0} {
  lappend lines "PASS ir-sum"
}

set out [open $table w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
