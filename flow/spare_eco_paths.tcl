source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl

# TIMING OF THE ECO'S PATHS
# The paths into every register pin that the ECO connects, at one corner in one mode: before routing
# on the held nets' extracted parasitics with the touched nets estimated from placement, after it on
# the ECO's own extraction.
read_db $::env(PATHS_DB)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $::env(PATHS_PARASITICS) :] kind spef
if {$kind eq "estimate"} {
  estimate_parasitics -placement
}
read_spef $spef
report_parasitic_annotation -report_unannotated
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set mode $::env(MODE)

# Names of the plan are the netlist's, without escapes.
proc plan_pin {cell pin} {
  foreach form [list $cell [string map {[ \\[ ] \\]} $cell]] {
    set found [get_pins -quiet $form/$pin]
    if {[llength $found] == 1} {
      return $found
    }
  }
  error "eco paths: no pin $cell/$pin"
}

set endpoints {}
set channel [open $::env(ECO_PLAN)]
while {[gets $channel line] >= 0} {
  lassign [split $line " "] kind cell pin net
  if {$kind eq "connect" && $pin in {D SI SE}} {
    lappend endpoints [plan_pin $cell $pin]
  }
}
close $channel

set table [open $::env(PATHS_REPORT) w]
set worst_hold {}
foreach pin $endpoints {
  foreach delay {max min} {
    set path [find_timing_paths -to $pin -path_delay $delay]
    if {$path eq ""} {
      puts $table [format "%-6s %-5s %-3s %10s %s from unconstrained" $mode $corner $delay - [get_full_name $pin]]
      continue
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    puts $table [format "%-6s %-5s %-3s %10.2f %s from %s" $mode $corner $delay $slack [get_full_name $pin] $start]
    if {$delay eq "min" && ($worst_hold eq "" || $slack < $worst_hold)} {
      set worst_hold $slack
    }
  }
}
foreach delay {max min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  puts $table [format "%-6s %-5s %-3s %10.2f design worst, at %s" $mode $corner $delay [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
close $table

# Hold of the new paths at the fast corner must keep the scan hold margin, or the ECO stops here.
if {[info exists ::env(PATHS_HOLD_MARGIN)] && $worst_hold ne "" && $worst_hold < $::env(PATHS_HOLD_MARGIN)} {
  error "eco paths: hold of $worst_hold ps at $corner in $mode, under the margin of $::env(PATHS_HOLD_MARGIN) ps"
}
puts "eco paths: [llength $endpoints] pins timed at $corner in $mode"
