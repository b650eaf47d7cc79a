source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl

read_db $build_dir/eco/eco.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# FILL
# Every row gap gets a filler cell, so the wells run through and each reaches a tap. Decap cells
# are left out because, placed after routing, they can break the spacing to wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

file mkdir $build_dir/final
report_design_area
write_db $build_dir/final/final.odb
write_def $build_dir/final/final.def
write_verilog $build_dir/final/final.v
