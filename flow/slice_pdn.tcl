source $::env(FLOW_DIR)/platform.tcl

read_db $build_dir/floorplan/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the block's supply pins, which the top's M7 straps meet. A VDD and a VSS
# strap stand close together in each period, so that one wide gap stays free for the M6 band.
define_pdn_grid -name core -voltage_domains CORE -pins {M6} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset \
  -spacing $m6_spacing -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# BANK GRID
# Bank supply pins are M4 bars across the macro, which the core's M5 straps cross.
define_pdn_grid -name banks -macro -cells {fakeram_256x64} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# M6 BANDS
# Routing blockages hold one third of the M6 tracks, one band centred in each gap between strap
# pairs. The block's abstract leaves the bands open, so the top can route across the slice there.
set m6 [[$block getTech] findLayer M6]
set die [$block getDieArea]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m6 && [$wire getDX] > [$wire getDY]} {
        lappend straps [list [$wire yMin] [$wire yMax]]
      }
    }
  }
}
set edges [list [list [$die yMin] [$die yMin]]]
foreach strap [lsort -integer -unique -index 0 $straps] {
  lassign [lindex $edges end] low high
  if {[lindex $strap 0] - $high < round($m6_pitch / 4.0 * $dbu)} {
    lset edges end [list $low [expr {max($high, [lindex $strap 1])}]]
  } else {
    lappend edges $strap
  }
}
lappend edges [list [$die yMax] [$die yMax]]
set band_height [expr {round($m6_band_share * $m6_pitch * $dbu)}]
set bands 0
foreach below [lrange $edges 0 end-1] above [lrange $edges 1 end] {
  set gap [expr {[lindex $above 0] - [lindex $below 1]}]
  if {$gap < $band_height + round($m6_pitch / 4.0 * $dbu)} {
    continue
  }
  set bottom [expr {[lindex $below 1] + ($gap - $band_height) / 2}]
  odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] [expr {$bottom + $band_height}]
  incr bands
}
puts [format "M6 bands: %d of %.3f um at a pitch of %.3f um" $bands [expr {$band_height / double($dbu)}] $m6_pitch]

file mkdir $build_dir/pdn
write_db $build_dir/pdn/pdn.odb
write_def $build_dir/pdn/pdn.def
