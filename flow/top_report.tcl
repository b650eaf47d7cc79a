# Insertion delay behind a block's clock pin from its view at a corner, in ps, for a clock slew
# at the pin of slice_pin_slew: the rise value of the view's max_clock_tree_path, or of its
# min_clock_tree_path with side min.
proc view_insertion {cell corner {side max}} {
  global block_libs macro_clock_pin slice_pin_slew
  set channel [open [dict get [dict get $block_libs $cell] $corner]]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$macro_clock_pin\")" $text]
  if {$start < 0} {
    error "view of $cell at $corner has no pin $macro_clock_pin"
  }
  set found [string first "timing_type : ${side}_clock_tree_path" $text $start]
  if {$found < 0} {
    error "view of $cell at $corner has no ${side}_clock_tree_path on $macro_clock_pin"
  }
  if {![regexp -start $found {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
    error "view of $cell at $corner has no cell_rise in its ${side}_clock_tree_path"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
  regexp $pattern $text -> index
  set index [split $index ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slice_pin_slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slice_pin_slew - $x0) / double($x1 - $x0)}]
}

# Clock arrival at the top's registers and, through the views' insertion delays, at the slices'
# registers, which is the flat picture of the tree at the corner of the session.
proc report_slice_clocks {file corner} {
  global macro_clock_pin
  set late_arrivals {}
  set early_arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend late_arrivals [get_property $pin arrival_max_rise]
    lappend early_arrivals [get_property $pin arrival_min_rise]
  }
  set late [tcl::mathfunc::max {*}$late_arrivals]
  set early [tcl::mathfunc::min {*}$early_arrivals]
  set mean [mean_clock_arrival clk]
  set text [format "corner %s\n\ntop registers: mean %.1f ps, earliest %.1f ps, latest %.1f ps\n\n" \
    $corner $mean $early $late]
  append text "slice      pin arrival   view insertion   register arrival    against the top's mean\n"
  set flat_early $early
  set flat_late $late
  foreach inst [get_cells -filter "ref_name == pcl_slice"] {
    set pin [get_pins [get_full_name $inst]/$macro_clock_pin]
    set pin_late [get_property $pin arrival_max_rise]
    set pin_early [get_property $pin arrival_min_rise]
    set most [view_insertion [get_property $inst ref_name] $corner max]
    set least [view_insertion [get_property $inst ref_name] $corner min]
    set first [expr {$pin_early + $least}]
    set last [expr {$pin_late + $most}]
    set flat_early [expr {min($flat_early, $first)}]
    set flat_late [expr {max($flat_late, $last)}]
    append text [format "%-10s %6.1f ps    %5.1f to %5.1f   %6.1f to %6.1f   %+6.1f to %+6.1f ps\n" \
      [get_full_name $inst] $pin_late $least $most $first $last [expr {$first - $mean}] [expr {$last - $mean}]]
  }
  append text [format "\nflat: registers of both levels from %.1f to %.1f ps, a spread of %.1f ps\n" \
    $flat_early $flat_late [expr {$flat_late - $flat_early}]]
  write_report $file $text
  puts [format "flat clock %s: %.1f to %.1f ps, spread %.1f ps, top mean %.1f ps" $corner $flat_early \
    $flat_late [expr {$flat_late - $flat_early}] $mean]
}
