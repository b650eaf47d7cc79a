source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl

read_db $build_dir/pdn/pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# FEED POINTS
# The slice is fed from the top's M7 straps, which cross its M6 straps and meet them through V6
# arrays. The top's straps of one net stand one pitch apart, VDD and VSS half a pitch from each
# other, so each M6 strap of a net gets a feed point at every crossing with a strap of its net.
set m6 [[$block getTech] findLayer M6]
set lines [list "# Written by flow/power_sources.tcl from the slice's power grid (make $::env(SOURCES_FILE))." \
  "\[power\]"]
foreach net {VDD VSS} shift [list 0.0 [expr {$top_strap_pitch / 2.0}]] {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m6 || [$wire getDX] <= [$wire getDY]} {
        continue
      }
      set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      set x [expr {[$die xMin] / double($dbu) + $top_strap_offset + $shift}]
      while {$x < [$wire xMax] / double($dbu)} {
        if {$x > [$wire xMin] / double($dbu)} {
          lappend points [format {["M6", %.3f, %.3f]} $x $y]
        }
        set x [expr {$x + $top_strap_pitch}]
      }
    }
  }
  lappend lines "sources.$net = \[" "  [join $points ",\n  "]" "\]"
  puts "power sources: $net [llength $points] points"
}
set channel [open $::env(SOURCES_FILE) w]
puts $channel [join $lines "\n"]
close $channel
