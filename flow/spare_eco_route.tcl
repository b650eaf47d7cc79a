source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl
source $flow_dir/$::env(LEVEL)_eco.tcl

# SCRATCH SESSION
# Every net but the touched ones is made special, so that the router treats its wiring as fixed
# metal and routes the touched nets alone, on the layers below the frozen ones.
read_db $::env(ECO_DIR)/edit.odb
set block [ord::get_db_block]
set touched [dict create]
set channel [open $::env(ECO_DIR)/touched_nets.txt]
while {[gets $channel name] >= 0} {
  dict set touched $name 1
}
close $channel
set held 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    $net setSpecial
    incr held
  }
}
puts "eco route: $held nets held, [dict size $touched] to route"

lassign [split $eco_route_layers -] bottom_layer top_layer
set_routing_layers -signal $eco_route_layers -clock $eco_route_layers
global_route -verbose
detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
write_def $::env(ECO_DIR)/route.def
