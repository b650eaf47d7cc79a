source $::env(FLOW_DIR)/platform.tcl

read_db $build_dir/floorplan/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# The package's bumps form an array at a 50 um pitch centred on the die, VDD where column plus
# row is even. Their pads are written out for the IR analysis and the sign-off sources.
set columns [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set first_x [expr {$die_width / 2.0 - ($columns - 1) * $bump_pitch / 2.0}]
set first_y [expr {$die_height / 2.0 - ($rows - 1) * $bump_pitch / 2.0}]
file mkdir $build_dir/pdn
set bump_file [open $build_dir/pdn/bumps.csv w]
puts $bump_file "net,column,row,x,y,size"
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    puts $bump_file [format "%s,%d,%d,%.3f,%.3f,%.1f" $net $column $row \
      [expr {$first_x + $column * $bump_pitch}] [expr {$first_y + $row * $bump_pitch}] $pad_size]
  }
}
close $bump_file
puts [format "bumps: %d x %d at %.1f um from (%.3f, %.3f)" $columns $rows $bump_pitch $first_x $first_y]

# CORE GRID
# The top's cells get rails and M5 and M6 straps, and M7 straps run over the die between the
# slices. M8 and M9 form a mesh over the whole die, a VDD and a VSS strap in every pitch, so that
# a slice's current reaches the bumps through the mesh above it rather than through straps under
# the pads alone. The 20 um pads stand over three straps of each net.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset \
  -extend_to_boundary
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing \
  -offset $mesh_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing \
  -offset $mesh_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's default V6 and V8 arrays break the cut spacing rules, so their cut pitch is set: V6
# cuts are 32 nm with 34 nm spacing, so an 80 nm pitch fills each crossing with a dense array.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $v6_cut_pitch $v6_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# A slice's supply pins are its M6 straps, VDD and VSS pairs across its whole width, and the
# drop analysis feeds each pin's current at its two ends and its middle. The slice takes M7
# straps of its own: VSS at the left edge and the middle, VDD at the right edge and beside the
# middle, and the rest evenly between, so that every feed point meets an M7 strap of its net
# and every crossing a full via array. The right strap stands one width inside the edge, since
# the grid checks a strap's far side against the cell's outline.
set slice_master [[$block getDb] findMaster [lindex $block_cells 0]]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_m7_pitch [expr {($slice_width - 2.0 * $m7_width) / ($slice_m7_pitches - 0.5)}]
set slice_m7_spacing [expr {$slice_m7_pitch / 2.0 - $m7_width}]
puts [format "slice M7 straps: %.3f um wide at a pitch of %.3f um over %.3f um" $m7_width $slice_m7_pitch $slice_width]
define_pdn_grid -name slices -macro -cells $block_cells -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid slices -layer M7 -width $m7_width -pitch $slice_m7_pitch -spacing $slice_m7_spacing \
  -offset 0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch [list $v6_cut_pitch $v6_cut_pitch]
add_pdn_connect -grid slices -layers {M7 M8}

# MEMORY GRID
define_pdn_grid -name memories -macro -cells $sram_cells -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# The abstract leaves the slices' M6 bands open for signal routes, so the core grid's M6 straps
# are kept out of the slices by obstructions that stand only while the grid is built.
set m6 [[$block getTech] findLayer M6]
set grid_fences {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $block_cells [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    lappend grid_fences [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
pdngen
foreach fence $grid_fences {
  odb::dbObstruction_destroy $fence
}

write_db $build_dir/pdn/pdn.odb
write_def $build_dir/pdn/pdn.def
