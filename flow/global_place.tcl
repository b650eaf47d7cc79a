source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/timing_report.tcl

read_db $build_dir/scan/scan.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -keep_resize_below_overflow $place_keep_repair_overflow

# DESIGN REPAIR
estimate_parasitics -placement
repair_design

file mkdir $build_dir/place
report_stage_timing $build_dir/place/gplace_timing.rpt
report_design_area
write_db $build_dir/place/gplace.odb
write_def $build_dir/place/gplace.def
