source $::env(FLOW_DIR)/platform.tcl

read_db $build_dir/place/dplace.odb
file mkdir $build_dir/abstract

# TIMING VIEW
# The constraints leave out the port drivers when skip_port_drivers is set, since a view would
# count the clock port's driver into every arc, and the top adds its own.
set ::skip_port_drivers 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $build_dir/abstract/${design}_$corner.lib
