set level $::env(LEVEL)
set ::env(FLOW_DIR) [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set ::env(BUILD_ROOT) [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set ::env(BUILD_DIR) $::env(BUILD_ROOT)/$level
source $::env(FLOW_DIR)/platform.tcl
read_def $::env(LAYOUT)
set block [ord::get_db_block]
set fault $::env(FAULT)

proc spares_matching {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $::spare_prefix$pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The middle flop of chain 0 in the stitching record.
proc middle_flop {} {
  set channel [open $::env(RECORD)]
  set flops {}
  foreach line [lrange [split [read $channel] "\n"] 1 end] {
    if {[string match chain* $line]} {
      break
    }
    if {[llength $line] == 1} {
      lappend flops [string trim $line]
    }
  }
  close $channel
  set inst [$::block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
  if {$inst eq "NULL"} {
    error "no flop [lindex $flops [expr {[llength $flops] / 2}]] in the layout"
  }
  return $inst
}

# The spare flop nearest to a flop is stitched into the chain ahead of it, as an ECO would use it:
# its scan input takes the flop's, its scan enable the flop's, and its output feeds the flop's
# scan input. The list of used spares is written beside the copy.
proc chain_spare {flop} {
  set box [$flop getBBox]
  set spare ""
  set nearest ""
  foreach inst [spares_matching *] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      continue
    }
    set other [$inst getBBox]
    set distance [expr {abs([$other xMin] + [$other xMax] - [$box xMin] - [$box xMax]) / 2.0 + \
      abs([$other yMin] + [$other yMax] - [$box yMin] - [$box yMax]) / 2.0}]
    if {$nearest eq "" || $distance < $nearest} {
      set spare $inst
      set nearest $distance
    }
  }
  set scan_input [$flop findITerm SI]
  set previous [$scan_input getNet]
  foreach pin {SI SE} net [list $previous [[$flop findITerm SE] getNet]] {
    [$spare findITerm $pin] disconnect
    [$spare findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $::block "[$spare getName]_scan"]
  [$spare findITerm QN] connect $output
  $scan_input disconnect
  $scan_input connect $output
  set channel [open $::env(OUT).used w]
  puts $channel [$spare getName]
  close $channel
  puts "bad layout: [$spare getName] stitched ahead of [$flop getName] in chain 0,\
    [format %.1f [expr {$nearest / double([$::block getDbUnitsPerMicron])}]] um away"
  return $spare
}

# Slices of the layout from the lowest row up, west first in each row.
proc slices_by_row {} {
  set slices {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::block_cells [[$inst getMaster] getName]] >= 0} {
      lappend slices $inst
    }
  }
  return [lsort -command {apply {{a b} {
    set ay [[$a getBBox] yMin]
    set by [[$b getBBox] yMin]
    expr {$ay != $by ? $ay - $by : [[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $slices]
}

# FAULTS
# scan_input: the middle flop of chain 0 in the stitching record loses its scan input.
# spare_name: the first spare flop loses the spare prefix from its name.
# spare_tie: the first spare flop's scan enable is taken off its tie net.
# spare_groups: every spare group but the first is removed.
# spare_chained: no fault, but a spare flop used and stitched into chain 0, with its list.
# spare_off_chain: a used spare flop, listed and on the scan enable, whose scan input is put back on
# its tie net while the chain closes behind it.
# slice_hop: the second slice of chain 0 in the stitching record loses its scan input, which the
# first slice's scan output drives.
# slice_orient: the west slice of the lowest row takes the north slices' R0, so that its ports face
# away from the spine.
# row_channel: the slices of the second row from the south move 4 um north, which widens the channel
# below them.
# slice_removed: the east slice of the lowest row is removed.
# output_undriven: the driver of key_ready is taken off its net, so the port floats.
# slice_clock_late: twenty buffers stand ahead of the clock pin of the west slice of the lowest row.
switch $fault {
  scan_input {
    set inst [middle_flop]
    [$inst findITerm SI] disconnect
    puts "bad layout: [$inst getName] SI disconnected"
  }
  spare_chained {
    chain_spare [middle_flop]
  }
  spare_off_chain {
    set flop [middle_flop]
    set spare [chain_spare $flop]
    set previous [[$spare findITerm SI] getNet]
    set tie [[$spare findITerm D] getNet]
    [$spare findITerm SI] disconnect
    [$spare findITerm SI] connect $tie
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $previous
    puts "bad layout: [$spare getName] SI back on [$tie getName], [$flop getName] SI on [$previous getName] again"
  }
  spare_name {
    foreach inst [spares_matching *] {
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        set name [$inst getName]
        $inst rename [string range $name [string length $spare_prefix] end]
        puts "bad layout: $name renamed [$inst getName]"
        break
      }
    }
  }
  spare_tie {
    foreach inst [spares_matching *] {
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        [$inst findITerm SE] disconnect
        puts "bad layout: [$inst getName] SE taken off its tie net"
        break
      }
    }
  }
  spare_groups {
    set first [lindex [spares_matching *] 0]
    set kept [lindex [split [string range [$first getName] [string length $spare_prefix] end] _] 0]
    set removed 0
    foreach inst [spares_matching *] {
      if {![string match $spare_prefix${kept}_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "bad layout: $removed spare cells removed, group $kept kept"
  }
  slice_hop {
    set channel [open $::env(RECORD)]
    set pins {}
    foreach line [lrange [split [read $channel] "\n"] 1 end] {
      if {[string match chain* $line]} {
        break
      }
      if {[llength $line] == 2} {
        lappend pins $line
      }
    }
    close $channel
    if {[llength $pins] < 2} {
      error "chain 0 of $::env(RECORD) runs through [llength $pins] slices"
    }
    lassign [lindex $pins 1] name pin
    [[$block findInst $name] findITerm $pin] disconnect
    puts "bad layout: $name $pin disconnected"
  }
  slice_orient {
    set inst [lindex [slices_by_row] 0]
    set box [$inst getBBox]
    set low [list [$box xMin] [$box yMin]]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [lindex $low 0] - [$box xMin]}] [expr {$y + [lindex $low 1] - [$box yMin]}]
    puts "bad layout: [$inst getName] turned to R0"
  }
  row_channel {
    set slices [slices_by_row]
    set rows [lsort -integer -unique [lmap inst $slices {[$inst getBBox] yMin}]]
    if {[llength $rows] < 3} {
      error "[llength $rows] rows of slices, no channel between rows"
    }
    set step [expr {4 * [$block getDbUnitsPerMicron]}]
    foreach inst $slices {
      set box [$inst getBBox]
      if {[$box yMin] == [lindex $rows 1]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [$box xMin] [expr {[$box yMin] + $step}]
        puts "bad layout: [$inst getName] moved 4 um north"
      }
    }
  }
  slice_removed {
    set slices [slices_by_row]
    set inst [lindex $slices 1]
    puts "bad layout: [$inst getName] removed"
    odb::dbInst_destroy $inst
  }
  output_undriven {
    set net [[$block findBTerm key_ready] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        puts "bad layout: [[$iterm getInst] getName] [[$iterm getMTerm] getName] taken off [$net getName]"
      }
    }
  }
  slice_clock_late {
    set inst [lindex [slices_by_row] 0]
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    $pin disconnect
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    for {set index 0} {$index < 20} {incr index} {
      set buffer [odb::dbInst_create $block $master bad_clock_late_$index]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block bad_clock_late_$index]
      [$buffer findITerm Y] connect $net
    }
    $pin connect $net
    puts "bad layout: 20 buffers ahead of [$inst getName] clk"
  }
  default {
    error "unknown fault $fault"
  }
}

write_def $::env(OUT).def
write_verilog $::env(OUT).v
