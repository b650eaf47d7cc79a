source $::env(FLOW_DIR)/platform.tcl

# TIMING AT THE CHANGED REGISTERS
# The ECO's registers and the cells that it added, on a database and its extracted wires, at one
# corner: setup at the slow corner, hold at the fast one.
read_db $::env(ENDPOINT_DB)
read_spef $::env(ENDPOINT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set registers {}
set channel [open $::env(ECO_PLAN)]
while {[gets $channel line] >= 0} {
  set words [split $line " "]
  if {[lindex $words 0] eq "attach"} {
    lappend registers [lindex $words 4]/[lindex $words 5]
  }
}
close $channel

set report [open $::env(ENDPOINT_REPORT) w]
foreach delay {max min} {
  foreach register $registers {
    set path [find_timing_paths -to [get_pins $register] -path_delay $delay]
    puts $report [format "%s %s %s slack %.1f ps from %s" $::env(CORNER) [expr {$delay eq "max" ? "setup" : "hold"}] \
      $register [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}
close $report
