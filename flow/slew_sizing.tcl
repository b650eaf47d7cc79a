# SLEW ON EXTRACTED WIRES
# The session of the slow corner finds the pins whose slew passes the ECO's aim, below the
# Liberty limit, with the test inputs' case analysis lifted so that the test enables are judged
# as in the test modes, and takes each such net's driver to a stronger cell of the same
# threshold flavour and footprint family. The wires stay; a resized cell's nets are routed again.
proc slew_violators {aim} {
  unset_case_analysis [get_ports {test_mode scan_en mbist_en}]
  set_max_transition $aim [current_design]
  set text [captured {report_check_types -max_slew -violators -digits 1}]
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend pins $pin $slew
    }
  }
  return $pins
}

proc stronger_cell {lib_cell} {
  global dont_use_cells
  set name [get_name $lib_cell]
  # Macros and the slices drive some of these nets, and have no stronger cell.
  if {![regexp {_ASAP7_75t_(\w+)$} $name -> flavour]} {
    return ""
  }
  set area [get_property $lib_cell area]
  set best ""
  foreach other [sta::find_equiv_cells $lib_cell] {
    set other_name [get_name $other]
    if {![string match "*_ASAP7_75t_$flavour" $other_name]} {
      continue
    }
    set skip 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $other_name]} {
        set skip 1
      }
    }
    set other_area [get_property $other area]
    if {$skip || $other_area < 1.5 * $area} {
      continue
    }
    if {$best eq "" || $other_area < $best_area} {
      set best $other_name
      set best_area $other_area
    }
  }
  return $best
}

proc slew_drivers {aim} {
  set drivers [dict create]
  foreach {pin slew} [slew_violators $aim] {
    set pattern [string map {[ \\[ ] \\]} $pin]
    if {[string first / $pin] < 0} {
      set net [get_nets -of_objects [get_ports $pattern]]
    } else {
      set net [get_nets -of_objects [get_pins $pattern]]
    }
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [get_name [get_cells -of_objects $driver]]
      if {![dict exists $drivers $inst] || [dict get $drivers $inst] < $slew} {
        dict set drivers $inst $slew
      }
    }
  }
  return $drivers
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc resize_slew_drivers {first} {
  global block eco_slew_rounds eco_max_slew slew_cells
  set db [ord::get_db]
  set drivers $first
  for {set round 1} {$round <= $eco_slew_rounds} {incr round} {
    if {$round > 1} {
      set drivers [slew_drivers $eco_max_slew]
    }
    set resized 0
    dict for {name slew} $drivers {
      set inst [$block findInst $name]
      # A slice drives its pins from its own port buffers, and the clock tree stays as the chains
      # were ordered on it.
      if {[[$inst getMaster] isBlock] || [drives_clock $inst]} {
        puts [format "slew: %s (%s) at %.1f ps is left as it is" $name [[$inst getMaster] getName] $slew]
        continue
      }
      set stronger [stronger_cell [get_lib_cells -of_objects [get_cells $name]]]
      if {$stronger eq ""} {
        puts [format "slew: %s (%s) at %.1f ps has no stronger cell" $name [[$inst getMaster] getName] $slew]
        continue
      }
      puts [format "slew: %s at %.1f ps, %s to %s" $name $slew [[$inst getMaster] getName] $stronger]
      # The test enable trees are kept from the timing repairs, not from this sizing.
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [$db findMaster $stronger]
      $inst setDoNotTouch $kept
      $inst setPlacementStatus PLACED
      dict set slew_cells $name $inst
      incr resized
    }
    puts "slew round $round: [dict size $drivers] drivers over $eco_max_slew ps, $resized resized"
    if {!$resized} {
      break
    }
  }
}
