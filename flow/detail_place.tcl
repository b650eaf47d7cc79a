source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/timing_report.tcl

read_db $build_dir/place/spares.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
# The spare cells are fixed once legal, so that no later step moves them.
detailed_placement
set spare_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spare_cells
  }
}
puts "spare cells fixed: $spare_cells"
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $build_dir/place/dplace_timing.rpt
report_design_area
write_db $build_dir/place/dplace.odb
write_def $build_dir/place/dplace.def
write_verilog $build_dir/place/dplace.v
