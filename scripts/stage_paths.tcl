source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl
source $flow_dir/routed_session.tcl
source [file join [file dirname [info script]] path_classes.tcl]

# STAGE
set stage $::env(STAGE)
open_routed_stage $stage

# PARASITICS
# Before the tree the clocks are ideal, as the placement stages time them.
set clocks ideal
if {[file exists $build_dir/${stage}_$corner.spef]} {
  read_spef $build_dir/${stage}_$corner.spef
  set clocks propagated
} elseif {[string match route/* $stage]} {
  estimate_parasitics -global_routing
  set clocks propagated
} else {
  estimate_parasitics -placement
  if {[string match cts/* $stage]} {
    set clocks propagated
  } else {
    unset_propagated_clock [all_clocks]
  }
}
set path_clocks_propagated [expr {$clocks eq "propagated"}]
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

report_path_classes $::env(PATHS_FILE) "$::env(LEVEL) $stage, corner $corner, $clocks clocks, [file tail $::env(SDC_FILE)]"
if {[info exists ::env(PORTS_FILE)]} {
  report_port_slack $::env(PORTS_FILE) "$::env(LEVEL) $stage, corner $corner, $clocks clocks, port setup slack"
}
