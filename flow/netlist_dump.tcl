source $::env(FLOW_DIR)/platform.tcl

# DESIGN
# A synthesis netlist is linked as the floorplan links it, so that its flat names are those of the
# layout. A database is read as it is.
if {[info exists ::env(DUMP_NETLIST)]} {
  read_verilog $::env(DUMP_NETLIST)
  link_design $design
} else {
  read_db $::env(DUMP_DB)
}
set block [ord::get_db_block]

# CONNECTIONS
# One line per port, instance and connected pin, with each pin's direction.
set channel [open $::env(DUMP_OUT) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $channel "T [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $channel "I [$inst getName] [$master getName] [$inst getPlacementStatus] $x $y"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set mterm [$iterm getMTerm]
    puts $channel "P [$mterm getName] [$mterm getIoType] [$net getName]"
  }
}
close $channel
