source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl
source $flow_dir/stage_report.tcl

read_db $build_dir/place/dplace.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANK CLOCK PINS OFF THE TREE
# The tree builder would give the banks a tree of their own and balance it against the registers
# only coarsely. Their clock pins leave the clock net here and join the register tree once it is
# built.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend banks $inst
  }
}

# CLOCK TREE
# The tree reaches every register behind the clock gates, which it balances against the free
# branches.
# The bounds on skew and slew are options of the place-and-route tool alone, so its hook adds them.
set clock_tree_options {}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)/clock_tree.tcl
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
set register_latency [mean_clock_arrival clk]

# UNGATED TREE NETS
set tree_nets {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

# BANK CLOCKS
# Each bank is clocked through two buffers of its own from the nearest ungated tree net whose
# driver leads the registers' mean by the lead set for the stage, which the buffers and their wire
# take up, so the bank is clocked near the registers' mean. The wrappers' logic then meets the
# banks' 50 ps of hold without delay cells on their 592 input pins. One buffer stands at the tap,
# so that the tree net carries no long wire (four banks' wires on one net slowed the clock gates
# there to 72 ps), and one at the bank's pin, whose 25 fF at the end of up to 90 um of wire gave
# 180 ps of slew from a single buffer.
foreach bank $banks {
  set pin [$bank findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach net $tree_nets {
    set driver [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] 0]
    if {$driver eq "" || [get_property $driver arrival_max_rise] > $register_latency - $bank_clock_lead} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$best eq "" || $distance < $nearest} {
        set best $net
        set nearest $distance
        set tap [list [expr {$load_x / double($dbu)}] [expr {$load_y / double($dbu)}]]
      }
    }
  }
  if {$best eq ""} {
    error "no tree net leads the registers by $bank_clock_lead ps"
  }
  $pin connect $best
  set box [$bank getBBox]
  set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set location [list [expr {($x + $side * 2 * $dbu) / double($dbu)}] [expr {$y / double($dbu)}]]
  set near [insert_buffer -buffer_cell $bank_clock_buffer -load_pins [get_pins [$bank getName]/clk] \
    -location $location -buffer_name bank_clock -net_name bank_clock]
  set far [insert_buffer -buffer_cell $bank_tap_buffer -load_pins [get_pins [get_name $near]/A] \
    -location $tap -buffer_name bank_tap -net_name bank_tap]
  set_dont_touch [get_cells [list [get_name $near] [get_name $far]]]
  puts [format "bank clock: %s from %s, %.1f um away" [$bank getName] [$best getName] [expr {$nearest / double($dbu)}]]
}
detailed_placement

estimate_parasitics -placement
file mkdir $build_dir/cts
report_cts -out_file $build_dir/cts/tree_cts.rpt
report_design_area
write_db $build_dir/cts/built.odb
