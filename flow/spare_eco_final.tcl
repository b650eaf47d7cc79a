source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl

# FINAL DATABASE
# The spliced DEF holds release 1.3.1's layout with the touched nets routed anew.
read_def $::env(ECO_DIR)/splice.def
set block [ord::get_db_block]
check_placement -verbose
set faults [check_wiring -verbose]
puts "eco final: $faults wiring faults"
drt::check_drc -output_file $::env(ECO_DIR)/final_drc.rpt
if {$faults > 0} {
  error "eco final: the spliced wiring has $faults faults"
}

file mkdir $build_dir/final
report_design_area
write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog $build_dir/final/$design.v
file copy -force $::env(ECO_DIR)/used_spares.txt $build_dir/final/used_spares.txt

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach spef_corner $spef_corners {
  write_spef $build_dir/final/${design}_$spef_corner.spef
}
