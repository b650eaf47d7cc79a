# LEAF GROUPS OF A CLOCK TREE
# A register's leaf group is the first clock gate above it through buffers and inverters (the
# gate's branch, for a gate or each layout copy of it), or else the leaf buffer that drives it.
# The procedures work on the timing graph, so that they serve a layout database and a netlist.

# The output pin or port that drives a pin's net.
proc clock_driver_pin {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  foreach port [get_ports -quiet -of_objects [get_nets -of_objects $pin]] {
    return $port
  }
  return ""
}

# The cells above a clock pin up to the port, nearest first, through buffers, inverters and
# clock gates.
proc clock_chain {pin} {
  set chain {}
  for {set step 0} {$step < 64} {incr step} {
    set driver [clock_driver_pin $pin]
    if {$driver eq "" || [get_property $driver is_port]} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|INV|ICG)} $master]} {
      break
    }
    lappend chain [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == [expr {[string match ICG* $master] ? "CLK" : "A"}]"]
  }
  return $chain
}

# Kind and name of the leaf group of a register's clock pin: the clock gate above it, or with
# the granularity leaf, the cell that drives its clock pin.
proc leaf_group {pin {granularity gate}} {
  set chain [clock_chain $pin]
  foreach cell $chain {
    if {[string match ICG* [get_property [get_cells $cell] ref_name]]} {
      return [list gate [expr {$granularity eq "leaf" ? [lindex $chain 0] : $cell}]]
    }
  }
  return [list leaf [lindex $chain 0]]
}

# The register clock pins of a clock, each as {pin kind group}, with a slice's clock pin as kind
# slice; macros are left out, and so are spare flops, which carry no data path until an ECO uses
# them. Returns the list and the number of spare flops left out.
proc register_groups {clock {granularity gate}} {
  global spare_prefix block_cells
  set entries {}
  set spares 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[string match $spare_prefix* [get_full_name $inst]]} {
      incr spares
      continue
    }
    set master [get_property $inst ref_name]
    if {[string match fakeram* $master]} {
      continue
    }
    if {$master in $block_cells} {
      lappend entries [list $pin slice [get_full_name $inst]]
    } else {
      lappend entries [list $pin {*}[leaf_group $pin $granularity]]
    }
  }
  return [list $entries $spares]
}
