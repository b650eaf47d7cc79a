source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/top_report.tcl

set stage $::env(STAGE)
read_db $build_dir/$stage.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# PARASITICS
# A routed stage is timed on extracted wires, a globally routed one on its guides.
switch -glob $stage {
  route/groute {
    estimate_parasitics -global_routing
  }
  route/* - final/* {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/${stage}_$corner.spef
    read_spef $build_dir/${stage}_$corner.spef
  }
  default {
    estimate_parasitics -placement
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_stage_slack $build_dir/${stage}_timing_$corner.rpt $corner
report_clock_structure $build_dir/${stage}_clock_$corner.rpt $corner
report_slice_clocks $build_dir/${stage}_slices_$corner.rpt $corner
write_report $build_dir/${stage}_check_$corner.rpt [format "stage %s, corner %s\nsetup %.1f ps, hold %.1f ps\n" \
  $stage $corner [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
