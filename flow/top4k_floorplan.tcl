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

# SPINE
# Each field's tree stands above its record in a column of its own, so the spine is as tall as a
# record, a tree, a band of rows between them and a band along each slice row. The field search of
# the protocol has no tree, and its column holds the record alone.
set pin_pitch [expr {[[[$block getTech] findLayer M4] getPitch] / double($dbu)}]
lassign [master_size fakeram7_64x256] tree_width tree_height
lassign [master_size fakeram7_256x256] record_width record_height
set m4 [[$block getTech] findLayer M4]
set wide_spacing [expr {[$m4 getSpacing [[$db findMaster fakeram7_256x256] getWidth]] / double($dbu)}]
set stack_gap [expr {ceil($wide_spacing / $pin_pitch - 1e-6) * $pin_pitch}]
set field_gap [expr {max($stack_gap, $field_band)}]
set spine_height [expr {$record_height + $field_gap + $tree_height + 2 * $spine_band}]

# OUTLINE
# The core holds four rows of slices, a channel between the two rows of each half and the spine
# between the halves. The channel between the slices of a row is the widest up to its limit that
# keeps the mirrored slices' M5 pins on the M5 tracks.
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
set core_height [expr {ceil((4 * $slice_height + 2 * $row_channel + $spine_height) / $row_height) * $row_height}]
set spine_height [expr {$core_height - 4 * $slice_height - 2 * $row_channel}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
puts [format "slice %.3f x %.3f um, channels %.3f and %.3f um, spine %.3f um, core %.3f x %.3f um, die %.3f x %.3f um, %.0f um2" \
  $slice_width $slice_height $slice_channel $row_channel $spine_height $core_width $core_height $die_width $die_height \
  [expr {$die_width * $die_height}]]

source $platform_dir/openRoad/make_tracks.tcl

# SLICES
# Rows from the north edge down, the spine after the second.
set slices [instances_of pcl_slice 8]
set y $core_top
set row 0
foreach slice_row $slice_rows {
  set y [expr {$y - $slice_height}]
  foreach {slice orientation} $slice_row x [list $core_left $east_x] {
    if {[lsearch -exact $slices $slice] < 0} {
      error "slice $slice is not in the netlist"
    }
    place_macro -macro_name $slice -location [list $x $y] -orientation $orientation
    set box [[$block findInst $slice] getBBox]
    if {abs([$box xMin] - round($x * $dbu)) > 0 || abs([$box yMin] - round($y * $dbu)) > 0} {
      error "slice $slice moved off its place to [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
    }
  }
  if {$row == $spine_after_row} {
    set spine_top $y
    set y [expr {$y - $spine_height}]
    set spine_bottom $y
  } elseif {$row < [llength $slice_rows] - 1} {
    set y [expr {$y - $row_channel}]
  }
  incr row
}
if {abs($y - $core_bottom) > 1e-6} {
  error "the slice rows end at $y, not at the core's edge $core_bottom"
}

# FIELD COLUMNS
# The columns of fields 1 and 2 face each other across the channel at the die centre, where the
# slices' pin corners meet the spine, and those of fields 3 and 4 across the channel east of it.
# Field 0's column faces the intake in the west. A tree stands at the top of its column with its
# read pins at its south edge, and a record at the bottom, flipped so that its read pins lie at its
# north edge. The read data of both thus leave near the middle of the spine.
proc on_pin_track {y} {
  return [expr {round($y / $::pin_pitch) * $::pin_pitch}]
}
set trees [instances_of fakeram7_64x256 4]
set records [instances_of fakeram7_256x256 5]
set centre_x [expr {$die_width / 2.0}]
set column_x [list \
  [expr {$centre_x - $field_channel / 2.0 - 2 * $record_width}] \
  [expr {$centre_x - $field_channel / 2.0 - $record_width}] \
  [expr {$centre_x + $field_channel / 2.0}] \
  [expr {$centre_x + $field_channel / 2.0 + $record_width}] \
  [expr {$centre_x + 1.5 * $field_channel + 2 * $record_width}]]
set column_faces {west east west east west}
set tree_y [on_pin_track [expr {$spine_top - $spine_band - $tree_height}]]
set record_y [on_pin_track [expr {$spine_bottom + $spine_band}]]
foreach record $records x $column_x face $column_faces {
  place_macro -macro_name $record -location [list $x $record_y] -orientation [expr {$face eq "west" ? "MX" : "R180"}]
}
foreach tree $trees x [lrange $column_x 0 3] face [lrange $column_faces 0 3] {
  place_macro -macro_name $tree -location [list $x $tree_y] -orientation [expr {$face eq "west" ? "R0" : "MY"}]
}
set west_band [expr {[lindex $column_x 0] - $core_left}]
set east_band [expr {$core_right - [lindex $column_x end] - $record_width}]
puts [format "field columns from %.3f to %.3f um, west band %.3f um, east band %.3f um, %.3f um between record and tree" \
  [lindex $column_x 0] [expr {[lindex $column_x end] + $record_width}] $west_band $east_band \
  [expr {$tree_y - $record_y - $record_height}]]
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
set west_pins [port_names $west_ports]
set east_pins [port_names $east_ports]
set south_pins [port_names $south_ports]
set all_pins [concat $west_pins $east_pins $south_pins]
foreach port [get_ports *] {
  if {[lsearch -exact $all_pins [get_full_name $port]] < 0} {
    error "port [get_full_name $port] has no edge"
  }
}
# clk enters at the height of the spine's centre, where its root buffer stands.
set spine_centre [expr {($spine_bottom + $spine_top) / 2.0}]
set west_pins [lsearch -all -inline -not -exact $west_pins clk]
set_io_pin_constraint -pin_names clk -region left:[expr {$spine_centre - 2.0}]-[expr {$spine_centre + 2.0}]
set_io_pin_constraint -pin_names $west_pins -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names $east_pins -region right:$spine_bottom-$spine_top
# The south pins keep clear of the slices' edges, so that their wires run straight up the channel.
set channel_left [expr {$core_left + $slice_width + $channel_pin_margin}]
set channel_right [expr {$core_left + $slice_width + $slice_channel - $channel_pin_margin}]
set_io_pin_constraint -pin_names $south_pins -region bottom:$channel_left-$channel_right
place_pins -hor_layers $side_pin_layers -ver_layers $south_pin_layers

# TAPS
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $channel_row_min

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/floorplan.odb
write_def $build_dir/floorplan/floorplan.def
