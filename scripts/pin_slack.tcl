set level $::env(LEVEL)
set ::env(FLOW_DIR) [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set ::env(BUILD_ROOT) [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set ::env(BUILD_DIR) $::env(BUILD_ROOT)/$level
source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/${level}_closure.tcl

set layout $::env(LAYOUT)
set sdc $::env(SDC)
set parasitics $::env(PARASITICS)
set table_file $::env(OUT)
set pattern [expr {[info exists ::env(PINS)] ? $::env(PINS) : "*/SI"}]
set side [expr {[info exists ::env(SIDE)] ? $::env(SIDE) : "min"}]
foreach file [list $layout $sdc] {
  if {![file readable $file]} {
    error "can't read $file"
  }
}

# LAYOUT
if {[string match *.def $layout]} {
  read_def $layout
} else {
  read_db $layout
}
read_sdc $sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# PARASITICS
# The estimate of a stage, as its own session made it, or an extracted file. Global routes are
# read back from the stage's guides.
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {[string match global_routing* $parasitics]} {
  set guides [lindex [split $parasitics =] 1]
  if {![file readable $guides]} {
    error "can't read the guides $guides"
  }
  read_guides $guides
  estimate_parasitics -global_routing
} else {
  if {![file readable $parasitics]} {
    error "can't read $parasitics"
  }
  read_spef $parasitics
}

# The constraints are read again once the clock tree counts, so that the port budgets count from
# the registers' mean arrival, as in the flow's sessions.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "INFO $level $corner: $layout, $parasitics, $sdc"

# SLACK AT EVERY PIN
# Hold at the scan inputs by default, with the hold cells and buffers in front of each pin.
# PINS=functional lists instead every endpoint but the scan inputs, from the worst path of each
# endpoint, so that the worst of them is the functional paths' worst slack alone.
source [file join [file dirname [info script]] scan_path.tcl]
set table [open $table_file w]
puts $table [join {pin slack_ps hold_cells buffers} \t]
set pins 0
if {$pattern eq "functional"} {
  set worst ""
  set scan_inputs 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    set slack [expr {[get_property $path slack]}]
    if {[get_property $pin is_port]} {
      set count 0
      set buffers 0
    } else {
      if {[get_property $pin lib_pin_name] eq "SI"} {
        incr scan_inputs
        continue
      }
      lassign [hold_cells_in_front $pin] count buffers
    }
    if {$worst eq ""} {
      set worst [list $slack [get_full_name $pin]]
    }
    puts $table [join [list [string map {\\ ""} [get_full_name $pin]] [format %.2f $slack] $count $buffers] \t]
    incr pins
  }
  close $table
  if {$worst eq ""} {
    error "no functional endpoint timed"
  }
  puts [format "functional endpoints: %d, %d scan inputs left out, worst %s slack %.2f ps at %s" $pins $scan_inputs \
    $side {*}$worst]
  puts "pins functional: $pins, worst $side slack [format %.2f [expr {[sta::worst_slack_cmd $side] * 1e12}]] ps over all endpoints"
} else {
  foreach pin [get_pins -hierarchical $pattern] {
    set slack [get_property $pin slack_$side]
    lassign [hold_cells_in_front $pin] count buffers
    puts $table [join [list [string map {\\ ""} [get_full_name $pin]] [format %.2f $slack] $count $buffers] \t]
    incr pins
  }
  close $table
  puts "pins $pattern: $pins, worst $side slack [format %.2f [expr {[sta::worst_slack_cmd $side] * 1e12}]] ps over all endpoints"
}
