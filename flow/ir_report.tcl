source $::env(FLOW_DIR)/platform.tcl

read_db $build_dir/place/dplace.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
# The platform gives M8 and M9 no resistance, which the drop analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]

# POWER AT PEAK
# Until the workload gives the activity, every net is taken to switch at the rate below. Each
# memory draws its figure at the peak rate, and each slice what its own analysis found. Before
# the clock tree a clock gate alone drives all its registers, so its current is left out here,
# as the tree's buffers will spread it.
set_power_activity -global -activity $ir_activity
set memory_power 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    continue
  }
  if {[dict exists $memory_mw $master]} {
    set watts [expr {[dict get $memory_mw $master] * 1e-3}]
  } elseif {[lsearch -exact $block_cells $master] >= 0} {
    set channel [open $::env(BUILD_ROOT)/$master/place/ir_power.txt]
    set watts [lindex [read $channel] 0]
    close $channel
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set memory_power [expr {$memory_power + $watts}]
}
report_power > $build_dir/place/ir_power.rpt
set channel [open $build_dir/place/ir_power.rpt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(Macro|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
    set group_power($group) $watts
  }
}
close $channel
set total_power [expr {$group_power(Total) - $group_power(Macro) + $memory_power}]
set channel [open $build_dir/place/ir_power.txt w]
puts $channel $total_power
close $channel

# STATIC DROP
set supply $ir_supply
set report [open $build_dir/place/ir.rpt w]
puts $report [format "power %.1f mW (memories and blocks %.1f mW), activity %.2f, supply %.2f V" \
  [expr {$total_power * 1e3}] [expr {$memory_power * 1e3}] $ir_activity $supply]
foreach net {VDD VSS} {
  set voltages $build_dir/place/ir_$net.csv
  if {$ir_sources eq "pins"} {
    analyze_power_grid -net $net -source_type FULL -voltage_file $voltages
  } else {
    set sources $build_dir/place/sources_$net.csv
    set source_file [open $sources w]
    set bumps [open $build_dir/pdn/bumps.csv]
    gets $bumps
    while {[gets $bumps line] >= 0} {
      lassign [split $line ,] bump_net column row x y size
      if {$bump_net eq $net} {
        puts $source_file "$x,$y,$size,[expr {$net eq "VDD" ? $supply : 0.0}]"
      }
    }
    close $bumps
    close $source_file
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages
  }
  set worst 0.0
  set channel [open $voltages]
  gets $channel
  while {[gets $channel line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $channel
  puts $report [format "%s worst drop %.2f mV, %.2f%% of the supply" $net [expr {$worst * 1e3}] \
    [expr {100.0 * $worst / $supply}]]
}
close $report
