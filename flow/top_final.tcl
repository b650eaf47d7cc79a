source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl

read_db $build_dir/route/eco.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLAVOUR ECO
# The cells that the level's ECO file names take another threshold flavour, which moves no cell and
# no wire. A cell that is missing, or is not of the master that the file gives, stops the stage,
# since the list holds only for the layout that it was read from.
if {[file exists $flow_dir/${design}_final_eco.tcl]} {
  source $flow_dir/${design}_final_eco.tcl
  foreach {name from to} $final_flavours {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      error "flavour ECO: $name is not a $from"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $to]
    $inst setDoNotTouch $kept
    puts "flavour ECO: $name from $from to $to"
  }
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the router's patches.
file mkdir $build_dir/final
report_design_area
write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog $build_dir/final/$design.v

# PARASITICS
# The kit has one set of extraction rules, so every corner's file holds the same values.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach spef_corner $spef_corners {
  write_spef $build_dir/final/${design}_$spef_corner.spef
}

# FEED POINTS
# Each bump feeds the M9 straps of its own net beneath its pad, at three points along each.
set m9 [[$block getTech] findLayer M9]
set lines [list "# Written by flow/top_final.tcl from the bumps and the final database." "\[power\]"]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m9 && [$wire getDY] > [$wire getDX]} {
        lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
          [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
      }
    }
  }
  set points {}
  set bumps [open $build_dir/pdn/bumps.csv]
  gets $bumps
  while {[gets $bumps line] >= 0} {
    lassign [split $line ,] bump_net column row x y size
    if {$bump_net ne $net} {
      continue
    }
    foreach strap $straps {
      lassign $strap strap_x bottom top
      if {abs($strap_x - $x) > $size / 2.0} {
        continue
      }
      foreach offset [list [expr {-0.4 * $size}] 0.0 [expr {0.4 * $size}]] {
        set point_y [expr {$y + $offset}]
        if {$point_y > $bottom && $point_y < $top} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        }
      }
    }
  }
  close $bumps
  lappend lines "sources.$net = \[" "  [join $points ",\n  "]" "\]"
  puts "power sources: $net [llength $points] points"
}
set channel [open $build_dir/final/power_sources.toml w]
puts $channel [join $lines "\n"]
close $channel
