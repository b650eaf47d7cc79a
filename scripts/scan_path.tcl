# Hold cells and all buffers in front of a scan input, counted back from it through buffers and
# delay cells. Hold cells are those that the hold repairs named.
proc hold_cells_in_front {pin} {
  set count 0
  set buffers 0
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set inst [get_cells -of_objects $driver]
    if {![regexp {^(BUF|HB)} [get_property $inst ref_name]]} {
      break
    }
    incr buffers
    if {[regexp {(^|/)(scan_)?hold\d+$} [get_full_name $inst]]} {
      incr count
    }
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  }
  return [list $count $buffers]
}
