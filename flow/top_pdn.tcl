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
# The top's cells get rails and M5 and M6 straps. M7 straps run over the whole die and meet the
# slices' M6 straps. M8 and M9 straps run under the pads, VDD and VSS in turn, so that every pad
# has straps of its own net beneath it.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset \
  -extend_to_boundary
set strap_step [expr {$pad_size / $bump_straps}]
set strap_spacing [expr {$strap_step - $bump_strap_width}]
set first_strap [expr {($strap_step - $bump_strap_width - $pad_size) / 2.0}]
for {set pair 0} {$pair < $bump_straps / 2} {incr pair} {
  set shift [expr {$first_strap + 2 * $pair * $strap_step}]
  add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing $strap_spacing \
    -pitch $bump_pitch -offset [expr {$first_x + $shift - $core_x}] -extend_to_boundary
  add_pdn_stripe -grid core -layer M8 -width $bump_strap_width -spacing $strap_spacing \
    -pitch $bump_pitch -offset [expr {$first_y + $shift - $core_y}] -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's default V6 and V8 arrays break the cut spacing rules, so their cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
define_pdn_grid -name slices -macro -cells {pcl_slice} -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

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
