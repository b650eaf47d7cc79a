source $::env(FLOW_DIR)/platform.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

# AREA AFTER THE SCAN SWAP
# Every flop but the synchronisers becomes its scan twin at the next stage, so the core is sized
# for the larger cells now.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
    set twin [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavour]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}
set placed_area [expr {$cell_area + $scan_growth + $macro_area}]
puts [format "area: cells %.1f, scan growth %.1f, banks %.1f um2" $cell_area $scan_growth $macro_area]

# OUTLINE
set site_width 0.054
set row_height 0.270
set core_height [expr {sqrt($placed_area / $core_utilization / $core_aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_aspect * $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

source $platform_dir/openRoad/make_tracks.tcl

# BANKS
# Two banks stand on the west edge and two on the east edge above the pin corner, four along the
# north edge. The kit's banks have their pins on the west edge in R0, so MY turns them east. The
# northern four stand back to back in pairs, so that every bank of the top row faces a neighbour
# across a channel, and the three channels share out what the six bank widths leave.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  error "expected 8 banks, found [llength $banks]"
}
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set channel [expr {($core_width - 6 * $bank_width) / 3.0}]
if {$channel - 2 * $macro_halo < $channel_row_min} {
  error [format "bank channels of %.2f um leave rows under %.1f um" $channel $channel_row_min]
}
# Bank pins lie on the fourth metal, so a bank sits on that layer's pitch to keep them on track.
set pin_pitch [expr {[[[$block getTech] findLayer M4] getPitch] / double($dbu)}]
set north_y [expr {floor(($core_top - $bank_height) / $pin_pitch) * $pin_pitch}]

# STACKED BANKS
# The banks' obstructions cover their whole M4 and count as wide metal, so stacked banks stand apart
# by the wide-metal spacing, on the pin pitch. The same gap lets the upper bank's lowest read pin,
# 48 nm above its edge, be reached clear of the lower bank.
set m4 [[$block getTech] findLayer M4]
set wide_spacing [expr {[$m4 getSpacing [$bank_master getWidth]] / double($dbu)}]
set stack_gap [expr {ceil($wide_spacing / $pin_pitch - 1e-6) * $pin_pitch}]
puts [format "stacked banks: M4 wide spacing %.3f um, gap %.3f um" $wide_spacing $stack_gap]
set lower_y [expr {$north_y - $bank_height - $stack_gap}]
set north_x0 [expr {$core_left + $bank_width + $channel}]
set north_x2 [expr {$north_x0 + 2 * $bank_width + $channel}]
set east_x [expr {$core_right - $bank_width}]

set bank_places [list \
  [list $core_left $north_y MY] \
  [list $core_left $lower_y MY] \
  [list $north_x0 $north_y R0] \
  [list [expr {$north_x0 + $bank_width}] $north_y MY] \
  [list $north_x2 $north_y R0] \
  [list [expr {$north_x2 + $bank_width}] $north_y MY] \
  [list $east_x $north_y R0] \
  [list $east_x $lower_y R0]]
foreach bank $banks place $bank_places {
  lassign $place x y orientation
  place_macro -macro_name $bank -location [list $x $y] -orientation $orientation
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# PINS
set corner_pins {}
foreach pattern $corner_ports {
  foreach port [get_ports $pattern] {
    lappend corner_pins [get_full_name $port]
  }
}
set test_pins {}
foreach pattern $test_ports {
  foreach port [get_ports $pattern] {
    lappend test_pins [get_full_name $port]
  }
}
set other_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $corner_pins $name] < 0 && [lsearch -exact $test_pins $name] < 0} {
    lappend other_pins $name
  }
}
set corner_end [expr {$die_width - $corner_keepout}]
set corner_start [expr {$corner_end - $corner_span}]
set test_end [expr {$corner_start - 1.0}]
set test_start [expr {$test_end - $test_span}]
set_io_pin_constraint -pin_names $corner_pins -region bottom:$corner_start-$corner_end
set_io_pin_constraint -pin_names $test_pins -region bottom:$test_start-$test_end
set_io_pin_constraint -pin_names $other_pins -region bottom:$corner_keepout-[expr {$test_start - 1.0}]
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 0.192

# TAPS
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $channel_row_min

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/floorplan.odb
write_def $build_dir/floorplan/floorplan.def
