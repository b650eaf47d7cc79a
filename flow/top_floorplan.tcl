source $::env(FLOW_DIR)/platform.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_size {name} {
  set master [$::db findMaster $name]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}
proc instances_of {master_name count} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "expected $count instances of $master_name, found [llength $names]"
  }
  return [lsort -dictionary $names]
}

# OUTLINE
# The core holds two rows of slices with the spine between them, so it follows from the slice's
# abstract. The channel between the slices of a row is the widest up to its limit that keeps the
# mirrored slice's M5 pins on the M5 tracks.
lassign [master_size pcl_slice] slice_width slice_height
set site_width 0.054
set row_height 0.270
set m5_track_pitch [expr {round(0.048 * $dbu)}]   ;# as the platform makes the tracks
set m5_track_offset [expr {round(0.012 * $dbu)}]
foreach mterm [[$db findMaster pcl_slice] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    break
  }
}
set slice_span [expr {round($slice_width * $dbu)}]
set east_x [expr {round(($core_margin + $slice_width + $slice_channel) * $dbu)}]
set east_x [expr {$east_x - ($east_x + $slice_span - $pin_x - $m5_track_offset) % $m5_track_pitch}]
set east_x [expr {$east_x / double($dbu)}]
set slice_channel [expr {$east_x - $core_margin - $slice_width}]
set core_width [expr {ceil((2 * $slice_width + $slice_channel) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $slice_height + $spine_height) / $row_height) * $row_height}]
set spine_height [expr {$core_height - 2 * $slice_height}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
puts [format "slice %.3f x %.3f um, channel %.3f um, spine %.3f um, core %.3f x %.3f um, die %.3f x %.3f um" \
  $slice_width $slice_height $slice_channel $spine_height $core_width $core_height $die_width $die_height]

source $platform_dir/openRoad/make_tracks.tcl

# SLICES
# Slice 0 stands north-west, 1 north-east, 2 south-west and 3 south-east. Mirroring turns each
# slice's port edge toward the spine and its dispatch corner toward the die centre.
set slices [instances_of pcl_slice 4]
set north_y [expr {$core_top - $slice_height}]
set slice_places [list \
  [list $core_left $north_y R0] \
  [list $east_x $north_y MY] \
  [list $core_left $core_bottom MX] \
  [list $east_x $core_bottom R180]]
foreach slice $slices place $slice_places {
  lassign $place x y orientation
  place_macro -macro_name $slice -location [list $x $y] -orientation $orientation
  set box [[$block findInst $slice] getBBox]
  if {abs([$box xMin] - round($x * $dbu)) > 0 || abs([$box yMin] - round($y * $dbu)) > 0} {
    error "slice $slice moved off its place to [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
  }
}

# TREES
# The two columns of tree macros face each other across the field search. Fields 0 and 1 stand
# in the west column, turned east by MY, and fields 2 and 3 in the east column.
set spine_bottom [expr {$core_bottom + $slice_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set pin_pitch [expr {[[[$block getTech] findLayer M4] getPitch] / double($dbu)}]
proc on_pin_track {y} {
  return [expr {round($y / $::pin_pitch) * $::pin_pitch}]
}
set trees [instances_of fakeram7_64x256 4]
lassign [master_size fakeram7_64x256] tree_width tree_height
set tree_gap [expr {($spine_height - 2 * $tree_height) / 2.0}]
set upper_y [on_pin_track [expr {$spine_top - $tree_gap - $tree_height}]]
# The stacked trees stand apart by the M4 wide-metal spacing, on the pin pitch, as the slice's
# banks do. Abutting, they left M4 markers at their common edge.
set m4 [[$block getTech] findLayer M4]
set wide_spacing [expr {[$m4 getSpacing [[$db findMaster fakeram7_64x256] getWidth]] / double($dbu)}]
set stack_gap [expr {ceil($wide_spacing / $pin_pitch - 1e-6) * $pin_pitch}]
set lower_y [expr {$upper_y - $tree_height - $stack_gap}]
set west_column [expr {$core_left + $key_space}]
set east_column [expr {$west_column + $tree_width + $tree_channel}]
set tree_places [list \
  [list $west_column $upper_y MY] \
  [list $west_column $lower_y MY] \
  [list $east_column $upper_y R0] \
  [list $east_column $lower_y R0]]
foreach tree $trees place $tree_places {
  lassign $place x y orientation
  place_macro -macro_name $tree -location [list $x $y] -orientation $orientation
}

# RECORDS
# Record macros stand back to back in pairs across the middle of the spine, so that each faces a
# channel of record registers. The first backs onto the east tree column, the last faces the
# merge.
set records [instances_of fakeram_256x128 5]
lassign [master_size fakeram_256x128] record_width record_height
set record_y [on_pin_track [expr {$spine_bottom + ($spine_height - $record_height) / 2.0}]]
set x [expr {$east_column + $tree_width}]
set record_places {}
foreach orientation {MY R0 MY R0 MY} {
  lappend record_places [list $x $record_y $orientation]
  set x [expr {$x + $record_width + ($orientation eq "MY" ? $record_channel : 0.0)}]
}
foreach record $records place $record_places {
  lassign $place x y orientation
  place_macro -macro_name $record -location [list $x $y] -orientation $orientation
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set key_pins [port_names $key_ports]
set match_pins [port_names $match_ports]
set south_pins [port_names $south_ports]
set all_pins [concat $key_pins $match_pins $south_pins]
foreach port [get_ports *] {
  if {[lsearch -exact $all_pins [get_full_name $port]] < 0} {
    error "port [get_full_name $port] has no edge"
  }
}
# The south pins keep clear of the slices' edges, so that their wires run straight up the channel.
set channel_left [expr {$core_left + $slice_width + $channel_pin_margin}]
set channel_right [expr {$core_left + $slice_width + $slice_channel - $channel_pin_margin}]
set_io_pin_constraint -pin_names $key_pins -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names $match_pins -region right:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names $south_pins -region bottom:$channel_left-$channel_right
place_pins -hor_layers $side_pin_layers -ver_layers $south_pin_layers

# TAPS
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $channel_row_min

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/floorplan.odb
write_def $build_dir/floorplan/floorplan.def
