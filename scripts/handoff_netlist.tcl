read_db $::env(ODB)
set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
# A master whose pins are all supply pins has no function, such as a filler or a tap.
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set physical {}
set physical_count 0
dict for {name count} $masters {
  set master [[ord::get_db] findMaster $name]
  set signal_pins 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {!$signal_pins} {
    lappend physical $name
    incr physical_count $count
  }
}

# NETLISTS
write_verilog -include_pwr_gnd $::env(LAYOUT_NETLIST)
write_verilog -remove_cells $physical $::env(SIMULATION_NETLIST)

set total [llength [$block getInsts]]
puts [format "netlist: %s, %d instances in the layout netlist, %d in the simulation netlist (%d physical-only of %s)" \
  [$block getName] $total [expr {$total - $physical_count}] $physical_count [join [lsort $physical] ", "]]
