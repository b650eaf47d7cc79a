# SESSIONS ON THE ROUTED TOP
# The clock ECO and both sessions of the route ECO open a stage's database with the flow's
# constraints and wire settings, and time it on the flow's own extraction at the session's corner.

proc open_routed_stage {stage} {
  global build_dir platform_dir clock_wire_layer signal_layers clock_layers dont_use_cells
  read_db $build_dir/$stage.odb
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells
  set_propagated_clock [all_clocks]
}

# Extracts the routed wires into SPEF and times the design on them, with the constraints read again
# once the clock tree counts, so that the port budgets count from the registers' mean arrival.
proc time_extracted {spef} {
  global platform_dir corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  if {[llength $corners] > 1} {
    foreach spef_corner $corners {
      read_spef -corner $spef_corner $spef
    }
  } else {
    read_spef $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
