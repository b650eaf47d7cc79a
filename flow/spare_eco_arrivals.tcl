source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl

# CLOCK ARRIVALS OF THE START
# Every clk register of the top with its extracted arrival at this corner, and the spare flops beside
# them, for the choice of the flop that the ECO takes into use.
read_db $::env(ECO_START_DB)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
read_spef $::env(ECO_START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set channel [open $::env(ARRIVALS) w]
set registers 0
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {[string match fakeram* $master] || $master in $block_cells} {
    continue
  }
  set kind [expr {[string match $spare_prefix* [get_full_name $inst]] ? "spare" : "register"}]
  puts $channel [format "%s %.2f %s" $kind [get_property $pin arrival_max_rise] [get_full_name $inst]]
  incr registers
}
close $channel
puts "arrivals: $registers clk registers and spare flops at $corner"
