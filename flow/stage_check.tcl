source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl
source $flow_dir/stage_report.tcl

set stage $::env(STAGE)
read_db $build_dir/$stage.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# PARASITICS
# A globally routed stage is timed on its routes, which the database keeps as guides, and a
# detailed route on wires extracted with the kit's rules.
if {$stage in {route/droute eco/eco final/final}} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/${stage}_$corner.spef
  read_spef $build_dir/${stage}_$corner.spef
} elseif {$stage eq "route/groute"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_stage_slack $build_dir/${stage}_timing_$corner.rpt $corner
report_clock_structure $build_dir/${stage}_clock_$corner.rpt $corner
