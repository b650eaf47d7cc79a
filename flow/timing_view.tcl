source $::env(FLOW_DIR)/platform.tcl

# The views are written from the placed database for an early top, and from the final one, with
# its tree and extracted wires, for the hand-off.
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "place/dplace"}]
set view_dir $build_dir/[expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "abstract"}]
read_db $build_dir/$view_stage.odb
file mkdir $view_dir

# TIMING VIEW
# The constraints leave out the port drivers when skip_port_drivers is set, since a view would
# count the clock port's driver into every arc, and the top adds its own.
set ::skip_port_drivers 1
read_sdc $::env(SDC_FILE)
# mbist_en is held at 0 in the functional constraints, which would leave the view without its
# input check; the top times the BIST enable synchroniser into the slice through this arc.
unset_case_analysis [get_ports mbist_en]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# CLOCK LATENCY
# The top balances its tree to the latency that the view gives from the clock port to the
# registers, its clock tree paths, rising edge, by the slew at the clock port.
if {[info exists ::env(VIEW_SPEF)]} {
  set channel [open $view_dir/${design}_$corner.lib]
  set text [read $channel]
  close $channel
  set ::clock_tree_built 1
  set lines [list [format "corner %s, mean register latency %.1f ps" $corner [mean_clock_arrival clk]]]
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"} $kind]
    regexp $pattern $text -> template values
    regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"} $template] $text -> slews
    lappend lines "$kind clock tree path: $values ps at clock slews of $slews ps"
  }
  set channel [open $view_dir/${design}_$corner.latency w]
  puts $channel [join $lines "\n"]
  close $channel
}
