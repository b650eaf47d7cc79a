set level $::env(LEVEL)
set ::env(FLOW_DIR) [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set ::env(BUILD_ROOT) [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set ::env(BUILD_DIR) $::env(BUILD_ROOT)/$level
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$::env(BUILD_DIR)/place/dplace.def"}]
set scan_def [expr {[info exists ::env(SCAN_DEF)] ? $::env(SCAN_DEF) : "$::env(BUILD_DIR)/cts/tree.def"}]
set scan_record [expr {[info exists ::env(SCAN_RECORD)] ? $::env(SCAN_RECORD) : "$::env(BUILD_DIR)/cts/scan_chains.txt"}]
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/${level}_func.sdc"}]
source $::env(FLOW_DIR)/platform.tcl
read_def $def

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc check {ok message} {
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# LIMITS
set limits [open signoff/$level.limits.toml]
regexp {top_layer\s*=\s*"(M\d)"} [read $limits] -> limit_layer
close $limits

# A DEF holds no core box, so the core is the die less the flow's margin.
set die [$block getDieArea]
set margin [expr {round($core_margin * $dbu)}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}

# UTILIZATION
set cell_area 0.0
foreach inst [concat $cells $macros] {
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
if {[info exists core_utilization]} {
  # Repair adds a few points between the floorplan and the placed design.
  check [expr {$utilization >= $core_utilization - 0.01 && $utilization <= $core_utilization + 0.06}] \
    [format "utilization %.1f%% against a start of %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
  set aspect [expr {double([$core dx]) / [$core dy]}]
  check [expr {abs($aspect - $core_aspect) <= 0.02 * $core_aspect}] \
    [format "core aspect %.3f against %.2f" $aspect $core_aspect]
} else {
  puts [format "INFO utilization %.1f%%" [expr {100 * $utilization}]]
}

# PLACEMENT
set unplaced 0
foreach inst [concat $cells $macros] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"

# MACROS AND KEEP-OUTS
# A macro faces its pins to the logic: nothing but the core edge may stand closer than a row piece
# that takes a tap. The pin edge is the one that holds most of the macro's signal pins.
proc pin_side {inst} {
  set box [$inst getBBox]
  array set count {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set distances [list \
      west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    set side west
    set nearest [dict get $distances west]
    dict for {name distance} $distances {
      if {$distance < $nearest} {
        set side $name
        set nearest $distance
      }
    }
    incr count($side)
  }
  set best west
  foreach side {east south north} {
    if {$count($side) > $count($best)} {
      set best $side
    }
  }
  return $best
}
set channel_min [expr {round(($channel_row_min + 2 * $macro_halo) * $dbu)}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
    [$box xMax] <= [$core xMax] + $dbu / 10 && [$box yMax] <= [$core yMax] + $dbu / 10}] "$name inside the core"
  if {[lsearch -exact $block_cells [[$macro getMaster] getName]] >= 0} {
    continue
  }
  set side [pin_side $macro]
  switch $side {
    west {set face [list [expr {[$box xMin] - $channel_min}] [$box yMin] [$box xMin] [$box yMax]]}
    east {set face [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel_min}] [$box yMax]]}
    south {set face [list [$box xMin] [expr {[$box yMin] - $channel_min}] [$box xMax] [$box yMin]]}
    north {set face [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel_min}]]}
  }
  lassign $face x1 y1 x2 y2
  set blocked {}
  if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
    lappend blocked "core edge"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMin] < $x2 && [$other_box xMax] > $x1 && \
        [$other_box yMin] < $y2 && [$other_box yMax] > $y1} {
      lappend blocked [$other getName]
    }
  }
  set note [expr {[llength $blocked] ? " (blocked by [join $blocked {, }])" : ""}]
  check [expr {[llength $blocked] == 0}] "$name ([$macro getOrient]) has its $side pin edge toward the logic$note"
}

set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo && [$box xMax] > [$macro_box xMin] - $halo && \
        [$box yMin] < [$macro_box yMax] + $halo && [$box yMax] > [$macro_box yMin] - $halo} {
      incr intruders
      break
    }
  }
}
check [expr {$intruders == 0}] [format "no cell within the %.2f um keep-out of a macro ($intruders found)" $macro_halo]

# LEVEL FLOORPLAN
proc box_of {name} {
  return [[$::block findInst $name] getBBox]
}
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -unique $names]
}
proc pin_box {name} {
  return [lindex [[$::block findBTerm $name] getBPins] 0]
}
proc ports_within {names edge low high} {
  set bad {}
  foreach name $names {
    set bpin [pin_box $name]
    set box [$bpin getBBox]
    switch $edge {
      west {set on [expr {[$box xMin] == [$::die xMin]}]; set along [$box yMin]}
      east {set on [expr {[$box xMax] == [$::die xMax]}]; set along [$box yMin]}
      south {set on [expr {[$box yMin] == [$::die yMin]}]; set along [$box xMin]}
      north {set on [expr {[$box yMax] == [$::die yMax]}]; set along [$box xMin]}
    }
    if {!$on || $along < $low || $along > $high} {
      lappend bad $name
    }
  }
  return $bad
}

if {$level eq "pcl_slice"} {
  set all_ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
      lappend all_ports [$bterm getName]
    }
  }
  set bad [ports_within $all_ports south [$die xMin] [$die xMax]]
  check [expr {[llength $bad] == 0}] "every port on the south edge ([llength $bad] off: [lrange $bad 0 4])"
  set corner_low [expr {[$die xMax] - round(($corner_span + $corner_keepout) * $dbu)}]
  set bad [ports_within [ports_matching $corner_ports] south $corner_low [$die xMax]]
  check [expr {[llength $bad] == 0}] "dispatch, hit and clock ports at the east end ([llength $bad] off: [lrange $bad 0 4])"
} elseif {[info exists slice_rows]} {
  # Rows of slices from the north edge down, each with its west and east slice, and the spine after
  # the row that the settings name.
  set rows {}
  set placed 0
  foreach slice_row $slice_rows {
    set row {}
    foreach {name orientation} $slice_row {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        check 0 "$name placed"
        continue
      }
      incr placed
      check [expr {[$inst getOrient] eq $orientation}] "$name in $orientation ([$inst getOrient])"
      lappend row $inst
    }
    lappend rows $row
  }
  set slice_count 0
  foreach macro $macros {
    if {[lsearch -exact $block_cells [[$macro getMaster] getName]] >= 0} {
      incr slice_count
    }
  }
  check [expr {$placed == [llength [concat {*}$slice_rows]] / 2 && $slice_count == $placed}] \
    "$slice_count slices, [llength $rows] rows of two"
  set previous ""
  set index 0
  foreach row $rows {
    lassign $row west east
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    check [expr {$channel > 0 && $channel <= 12.0 && [[$west getBBox] yMin] == [[$east getBBox] yMin]}] \
      [format "channel between %s and %s %.3f um, at most 12" [$west getName] [$east getName] $channel]
    # The pin corner of each slice, where its clock pin lies, faces the vertical channel and the spine.
    foreach slice $row side {west east} {
      set box [$slice getBBox]
      lassign [[$slice findITerm clk] getAvgXY] found pin_x pin_y
      set from_channel [expr {$side eq "west" ? [$box xMax] - $pin_x : $pin_x - [$box xMin]}]
      set toward_spine [expr {$index <= $spine_after_row ? $pin_y - [$box yMin] : [$box yMax] - $pin_y}]
      check [expr {$from_channel < [$box getDX] / 4 && $toward_spine < $dbu}] \
        [format "%s pin corner by the vertical channel (%.1f um) on its edge toward the spine" [$slice getName] [um $from_channel]]
    }
    if {$previous ne "" && $index - 1 != $spine_after_row} {
      set gap [um [expr {[[[lindex $previous 0] getBBox] yMin] - [[$west getBBox] yMax]}]]
      check [expr {$gap > 0 && $gap <= 12.0}] [format "channel between rows %d and %d %.3f um, at most 12" \
        [expr {$index - 1}] $index $gap]
    }
    set previous $row
    incr index
  }
  set spine_top [[[lindex $rows $spine_after_row 0] getBBox] yMin]
  set spine_bottom [[[lindex $rows [expr {$spine_after_row + 1}] 0] getBBox] yMax]
  set spine [um [expr {$spine_top - $spine_bottom}]]
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  check [expr {$spine <= $spine_limit}] [format "spine %.3f um, at most %.0f" $spine $spine_limit]
  puts [format "INFO die %.3f x %.3f um, %.0f um2" [um [$die dx]] [um [$die dy]] $die_area]
  set bad [ports_within [ports_matching $west_ports] west $spine_bottom $spine_top]
  check [expr {[llength $bad] == 0}] "key and clock ports on the west edge within the spine ([llength $bad] off)"
  set bad [ports_within [ports_matching $east_ports] east $spine_bottom $spine_top]
  check [expr {[llength $bad] == 0}] "match ports on the east edge within the spine ([llength $bad] off)"
  set south_row [lindex $rows end]
  set bad [ports_within [ports_matching $south_ports] south [[[lindex $south_row 0] getBBox] xMax] \
    [[[lindex $south_row 1] getBBox] xMin]]
  check [expr {[llength $bad] == 0}] "APB clock, reset, APB and test ports at the vertical channel ([llength $bad] off: [lrange $bad 0 4])"
} else {
  set slices {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "pcl_slice"} {
      lappend slices $macro
    }
  }
  set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
  check [expr {[llength $slices] == 4}] "four slices"
  set expected {R0 MY MX R180}
  foreach slice $slices orientation $expected {
    check [expr {[$slice getOrient] eq $orientation}] "[$slice getName] in $orientation ([$slice getOrient])"
  }
  lassign $slices north_west north_east south_west south_east
  set north_channel [um [expr {[[$north_east getBBox] xMin] - [[$north_west getBBox] xMax]}]]
  set south_channel [um [expr {[[$south_east getBBox] xMin] - [[$south_west getBBox] xMax]}]]
  check [expr {$north_channel <= 12.0 && $south_channel <= 12.0 && $north_channel > 0 && $south_channel > 0}] \
    [format "channels between slices %.3f and %.3f um, at most 12" $north_channel $south_channel]
  set spine_bottom [[$south_west getBBox] yMax]
  set spine_top [[$north_west getBBox] yMin]
  puts [format "INFO spine %.3f um, die %.3f x %.3f um" [um [expr {$spine_top - $spine_bottom}]] \
    [um [$die dx]] [um [$die dy]]]
  set bad [ports_within [ports_matching $key_ports] west $spine_bottom $spine_top]
  check [expr {[llength $bad] == 0}] "key ports on the west edge within the spine ([llength $bad] off)"
  set bad [ports_within [ports_matching $match_ports] east $spine_bottom $spine_top]
  check [expr {[llength $bad] == 0}] "match ports on the east edge within the spine ([llength $bad] off)"
  set bad [ports_within [ports_matching $south_ports] south [[$south_west getBBox] xMax] [[$south_east getBBox] xMin]]
  check [expr {[llength $bad] == 0}] "clock, reset, APB and test ports at the southern channel ([llength $bad] off: [lrange $bad 0 4])"
}

# ROUTING LAYERS
regexp {M(\d)-M(\d)} $signal_layers -> low_layer high_layer
check [expr {"M$high_layer" eq $limit_layer}] "signal routing up to M$high_layer, the limit's $limit_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] eq "SIGNAL" && $layer > $high_layer} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check [expr {[llength $high_pins] == 0}] "no signal pin above M$high_layer ([llength $high_pins] found)"
if {$level eq "pcl_slice"} {
  set supply_layers {}
  foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  check [expr {$supply_layers eq "M6"}] "supply pins on M6 ($supply_layers)"
}

# M6 BANDS
if {$level eq "pcl_slice"} {
  set m6 [$tech findLayer M6]
  set band_height 0
  set bands 0
  set short 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m6} {
      continue
    }
    incr bands
    set band_height [expr {$band_height + [$box getDY]}]
    if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
      incr short
    }
  }
  set share [expr {double($band_height) / [$die dy]}]
  check [expr {abs($share - 1.0 / 3.0) <= 0.02}] [format "M6 bands hold %.1f%% of the M6 tracks in %d bands" [expr {100 * $share}] $bands]
  check [expr {$short == 0}] "M6 bands cross the whole slice ($short short)"
  set clashes 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $m6} {
          continue
        }
        foreach obstruction [$block getObstructions] {
          set box [$obstruction getBBox]
          if {[$box getTechLayer] eq $m6 && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
            incr clashes
          }
        }
      }
    }
  }
  check [expr {$clashes == 0}] "M6 supply straps clear of the bands ($clashes overlaps)"
}

# SCAN CHAINS
# The chains are stitched after the clock tree, so they are checked on the tree stage's layout and
# against its stitching record.
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $scan_def
read_sdc $sdc
set block [ord::get_db_block]
source [file join [file dirname [info script]] used_spares.tcl]
set used_spares [read_used_spares]
set cells {}
set spares {}
set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  if {[$inst getName] in $used_spares} {
    lappend used $inst
    lappend cells $inst
  } elseif {[string match $spare_prefix* [$inst getName]]} {
    lappend spares $inst
  } else {
    lappend cells $inst
  }
}
check [expr {[llength $used] == [llength $used_spares]}] \
  "every listed used spare is a cell of $level ([llength $used] of [llength $used_spares] found)"
set scan_flops [dict create]
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set chains 0
foreach {domain count} $scan_domains {
  incr chains $count
}

# STITCHING RECORD
set channel [open $scan_record]
set record {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain (\d+) domain \S+ elements \d+$} $line -> chain]} {
    dict set record $chain {}
  } elseif {[regexp {^\s+(\S+)(?: scan_in\[(\d+)\])?$} $line -> name block_chain]} {
    dict lappend record $chain [expr {$block_chain eq "" ? $name : "$name chain $block_chain"}]
  }
}
close $channel
check [expr {[dict size $record] == $chains}] "$scan_record lists [dict size $record] chains of $chains"

# A chain is followed from its scan input through scan flops, block chains, and the buffers
# that repair put on its nets (a dozen or more on the wire to an outer slice), to its scan output.
proc scan_successor {net chain depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      return [list end]
    }
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SI"} {
      return [list flop $inst [[$inst findITerm QN] getNet]]
    }
    if {[regexp {^scan_in\[(\d+)\]$} $pin -> block_chain] && [[$inst getMaster] isBlock]} {
      return [list block "[$inst getName] chain $block_chain" [[$inst findITerm "scan_out\[$block_chain\]"] getNet]]
    }
  }
  if {$depth < 32} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set found [scan_successor [$output getNet] $chain [expr {$depth + 1}]]
            if {[lindex $found 0] ne "none"} {
              return $found
            }
          }
        }
      }
    }
  }
  return [list none]
}

set spares_chained {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set elements {}
  set last ""
  set ended 0
  while {$net ne "NULL"} {
    set step [scan_successor $net $chain 0]
    switch [lindex $step 0] {
      end {
        set ended 1
        break
      }
      none {
        break
      }
      flop {
        set inst [lindex $step 1]
        set name [$inst getName]
        if {[dict exists $scan_flops $name]} {
          dict incr scan_flops $name
        } elseif {[string match $spare_prefix* $name]} {
          lappend spares_chained $name
        }
        incr length
        lappend clocks {*}[get_full_name [get_property [get_pins -of_objects [get_cells $name] -filter "name == CLK"] clocks]]
        lappend elements $name
        set last $name
        set net [lindex $step 2]
      }
      block {
        lappend elements [lindex $step 1]
        set last [lindex $step 1]
        set net [lindex $step 2]
      }
    }
  }
  set clocks [lsort -unique $clocks]
  check [expr {$ended && $length > 0 && [llength $clocks] <= 1}] \
    "chain $chain from scan_in to scan_out: $length flops, clock $clocks, last $last"
  check [expr {![string match *_sync* $last]}] "chain $chain does not end on a synchroniser"
  # Used spare flops join the chains after the stitch, so they are taken out before the comparison.
  set stitched [expr {[dict exists $record $chain] ? [dict get $record $chain] : {}}]
  set traced $elements
  set elements {}
  foreach name $traced {
    if {$name in $used_spares} {
      puts "INFO used spare $name is element [lsearch -exact $traced $name] of chain $chain"
    } else {
      lappend elements $name
    }
  }
  set index 0
  while {$index < [llength $elements] && [lindex $elements $index] eq [lindex $stitched $index]} {
    incr index
  }
  check [expr {$elements eq $stitched}] "chain $chain follows the stitching record\
    ([llength $elements] elements traced, [llength $stitched] recorded, [expr {$elements eq $stitched ? "no difference" : "first difference at element $index"}])"
}
set unchained 0
set twice 0
set first_unchained ""
dict for {name uses} $scan_flops {
  if {$uses == 0} {
    incr unchained
    if {$first_unchained eq ""} {
      set first_unchained $name
    }
  } elseif {$uses > 1} {
    incr twice
  }
}
check [expr {$unchained == 0 && $twice == 0}] \
  "every scan flop in exactly one chain ([dict size $scan_flops] flops, $unchained left out, $twice twice[expr {$unchained ? ", first $first_unchained" : ""}])"
set plain 0
foreach inst $cells {
  set name [$inst getName]
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    set synchroniser 0
    foreach pattern $synchroniser_cells {
      if {[string match $pattern $name]} {
        set synchroniser 1
      }
    }
    if {!$synchroniser} {
      incr plain
    }
  }
}
check [expr {$plain == 0}] "no flop but the synchronisers left without scan ($plain found)"

# SPARE CELLS
# Every input of a spare but a flop's clock must hang on its group's tie cell, and no output may
# drive anything, so a spare flop is never on a chain. A used spare, which the list names, must have
# left its tie cell.
set spare_flops 0
set loose {}
foreach inst $used {
  lassign [spare_role [$inst getName] [spare_untied_iterms $inst] 1] role reason
  if {$role eq "fault"} {
    lappend loose $reason
  }
}
foreach inst $spares {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    incr spare_flops
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {[string match TIE* $master]} {
        continue
      }
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        lappend loose "$name/$pin drives [$net getName]"
      }
    } elseif {$pin eq "CLK"} {
      if {$net eq "NULL"} {
        lappend loose "$name/$pin has no clock"
      }
    }
  }
  foreach pin [spare_untied_iterms $inst] {
    lappend loose "$name/$pin is not on its tie cell"
  }
}
check [expr {[llength $spares_chained] == 0}] \
  "no spare flop on a chain ([llength $spares_chained] found[expr {[llength $spares_chained] ? ", first [lindex $spares_chained 0]" : ""}])"
check [expr {[llength $spares] > 0 && [llength $loose] == 0}] \
  "spares ($spare_prefix*) tied and open: [llength $spares] cells, $spare_flops of them flops, [llength $used] used\
  ([llength $loose] pins astray[expr {[llength $loose] ? ": [lrange $loose 0 2]" : ""}])"

puts "$failures failures"
exit [expr {$failures > 0}]
