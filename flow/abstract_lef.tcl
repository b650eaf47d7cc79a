source $::env(FLOW_DIR)/platform.tcl

# The views are written from the placed database for an early top, and from the final one for
# the hand-off.
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "place/dplace"}]
set view_dir $build_dir/[expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "abstract"}]
read_db $build_dir/$view_stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $view_dir

# ABSTRACT
# Every layer up to M6 is closed over the block but for the M6 bands, which are the routing
# blockages of the grid stage and stay open for the top's wires.
set lef $view_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef.full

set die [$block getDieArea]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
set open_rects {}
set y [$die yMin]
foreach band $bands {
  lassign $band bottom top
  lappend open_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] \
    [expr {$y / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {$bottom / double($dbu)}]]
  set y $top
}
lappend open_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] \
  [expr {$y / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

set source [open $lef.full]
set target [open $lef w]
set in_obstruction 0
set layer ""
foreach line [split [string trimright [read $source] "\n"] "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    puts $target $line
    if {$layer eq "M6"} {
      puts $target [join $open_rects "\n"]
    }
    continue
  }
  if {$in_obstruction && $layer eq "M6" && [regexp {^\s*RECT} $line]} {
    continue
  }
  puts $target $line
}
close $source
close $target
file delete $lef.full
puts "abstract: [llength $bands] M6 bands left open"
