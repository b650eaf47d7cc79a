source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/timing_report.tcl

read_db $build_dir/place/gplace.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GRID
# The grid covers the core with columns and rows whose pitch stays within the reach, so that no point
# of the core lies farther than the reach from a grid point. Points on a macro or a hardened block,
# or off the rows, as in the channels between slices, are dropped. Where the grid holds fewer groups
# than the spare share of the level's logic cells asks for, the longer pitch is cut until it does.
set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc inside {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![regexp {^(SDF|DFF|DHL|DLL|TIE|TAP|FILL|DECAP)} [$master getName]]} {
    incr logic_cells
  }
}
set group_size [expr {[llength $spare_group] + 1}]
set wanted [expr {int(ceil($spare_share * $logic_cells / double($group_size)))}]

proc grid_points {columns rows} {
  global core blocked row_boxes
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / double($columns))}]
      set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / double($rows))}]
      if {![inside $blocked $x $y] && [inside $row_boxes $x $y]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}
set columns [expr {int(ceil([$core dx] / double($spare_pitch * $dbu)))}]
set rows [expr {int(ceil([$core dy] / double($spare_pitch * $dbu)))}]
set points [grid_points $columns $rows]
while {[llength $points] < $wanted} {
  if {$columns * $rows > 4 * $wanted + 100} {
    error "no grid gives $wanted spare groups on the rows"
  }
  if {[$core dx] / double($columns) >= [$core dy] / double($rows)} {
    incr columns
  } else {
    incr rows
  }
  set points [grid_points $columns $rows]
}
puts [format "spare grid: %d x %d points at %.1f x %.1f um, %d on rows off the macros, %d wanted for %d logic cells" \
  $columns $rows [expr {[$core dx] / double($columns) / $dbu}] [expr {[$core dy] / double($rows) / $dbu}] \
  [llength $points] $wanted $logic_cells]

# FLOPS OUT OF REACH
# A flop farther than the reach from every grid point, as beside a macro, gets a group of its own
# at its place, and the flops are walked again until every one is in reach.
set reach [expr {round($spare_reach * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set added 0
foreach flop $flops {
  lassign [$flop getLocation] x y
  set near 0
  foreach point $points {
    lassign $point px py
    if {abs($px - $x) + abs($py - $y) <= $reach} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend points [list $x $y]
    incr added
  }
}
puts "spare grid: $added groups added beside flops out of reach"

# GROUPS
# Every input of a group is tied low by the group's own tie cell and every output stays open. The
# spare flops are clocked by the core clock, so that a later ECO finds them on a balanced tree.
set clock_net [$block findNet $spare_clock]
if {$clock_net eq "NULL"} {
  error "the spare flops' clock net $spare_clock is missing"
}
set group 0
set spare_count 0
foreach point $points {
  lassign $point x y
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] [format "%sg%02d_tie" $spare_prefix $group]]
  set tie_net [odb::dbNet_create $block [format "%sg%02d_low" $spare_prefix $group]]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  set index 0
  foreach master_name $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name is not in the libraries"
    }
    set inst [odb::dbInst_create $block $master [format "%sg%02d_c%d" $spare_prefix $group $index]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
    }
    lappend members $inst
    incr index
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr spare_count
  }
  incr group
}
global_connect
puts "spare cells: $group groups, $spare_count cells with their tie cells"

# KEEP
# Gates and tie cells are kept from every repair. The flops are left free for the tree builder,
# which stops on a kept register, and nothing reaches them to repair.
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match $spare_prefix* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

estimate_parasitics -placement
report_stage_timing $build_dir/place/spares_timing.rpt
report_design_area
write_db $build_dir/place/spares.odb
write_def $build_dir/place/spares.def
