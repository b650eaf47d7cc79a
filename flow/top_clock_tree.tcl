source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/top_report.tcl

read_db $build_dir/place/dplace.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK GATE COPIES
# 53 of the 84 clock gates drive registers spread over more than 40 um, some over the whole spine,
# and their gated branches came out up to 60 ps late after routing, which the placement's wire
# estimate does not see. Each such gate's registers are split by location, halving the longer side
# until a group spans at most clock_gate_span, and every group but the nearest takes a copy of the
# gate with the same clock, enable and test enable, placed at its centre.
proc sink_groups {sinks least} {
  global clock_gate_span dbu
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $clock_gate_span * $dbu || [llength $sinks] < 2 * $least} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks x $xs y $ys {
    lappend keyed [list [expr {$axis ? $y : $x}] $sink]
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $pair 1]
  }
  set half [expr {[llength $ordered] / 2}]
  return [concat [sink_groups [lrange $ordered 0 [expr {$half - 1}]] $least] \
    [sink_groups [lrange $ordered $half end] $least]]
}

# A group too small to split stays whole, however far apart its registers lie. In the 4K spine the
# record words lie between the record macros, and nine groups of two and three registers spanned
# 114 to 130 um. Their copies were legalised beside one end, and one such branch reached its far
# register 10 ps after every other register of the top at SS and FF, so that the hierarchy's skew
# came to 48 ps (run rc31-2). Copies of their own for such registers came out up to 20 ps early, as
# a gate that drives one or two registers has no buffer behind it (run rc31-3). Where the level sets
# clock_gate_far_span, the registers of a smaller group that spans more therefore join the nearest
# of the gate's other groups.
proc join_far_registers {groups least far_span} {
  global dbu
  set kept {}
  set far {}
  foreach group $groups {
    set xs {}
    set ys {}
    foreach sink $group {
      lassign [$sink getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
      - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] < 2 * $least && $span > $far_span * $dbu} {
      lappend far $group
    } else {
      lappend kept [list $group [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  if {![llength $far] || ![llength $kept]} {
    return $groups
  }
  foreach group $far {
    foreach sink $group {
      lassign [$sink getAvgXY] found x y
      set best 0
      set best_distance ""
      for {set index 0} {$index < [llength $kept]} {incr index} {
        lassign [lindex $kept $index] members centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lassign [lindex $kept $best] members centre_x centre_y
      lset kept $best [list [concat $members [list $sink]] $centre_x $centre_y]
    }
  }
  return [lmap entry $kept {lindex $entry 0}]
}

set gate_copies 0
set split_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set least $clock_gate_min_sinks
  set far_span [expr {[info exists clock_gate_far_span] ? $clock_gate_far_span : ""}]
  if {[dict exists $clock_gate_min_sinks_of [$gate getName]]} {
    set least [dict get $clock_gate_min_sinks_of [$gate getName]]
    set far_span ""
  }
  set groups [sink_groups $sinks $least]
  if {$far_span ne ""} {
    set groups [join_far_registers $groups $least $far_span]
  }
  if {[llength $groups] < 2} {
    continue
  }
  incr split_gates
  lassign [$gate getLocation] gate_x gate_y
  set nearest ""
  set groups_at {}
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [$sink getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    set distance [expr {abs($centre_x - $gate_x) + abs($centre_y - $gate_y)}]
    lappend groups_at [list $group $centre_x $centre_y]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $group
      set nearest_distance $distance
    }
  }
  set copy 0
  foreach entry $groups_at {
    lassign $entry group centre_x centre_y
    if {$group eq $nearest} {
      continue
    }
    incr copy
    set name [$gate getName]_copy$copy
    set twin [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gate getName]_gclk$copy]
    [$twin findITerm GCLK] connect $net
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    $twin setLocation $centre_x $centre_y
    $twin setPlacementStatus PLACED
    incr gate_copies
  }
}
puts [format "clock gate copies: %d gates split, %d copies" $split_gates $gate_copies]

# TEST ENABLE NETS
# The functional constraints hold the test inputs by case analysis, and repair leaves the nets of
# such ports with all their loads: the clock gates' test enables saw 470 ps of slew at SS against
# a limit of 320 ps. These nets are repaired with the case analysis lifted. Their routed wires
# came out far slower than the placement's estimate (500 ps at SS on one net that the estimate
# passed), so the repair keeps 40% of each slew limit in hand. A repair after routing buffered
# 2,400 other nets against their neighbours' switching as well and left the router 18,000
# violations, so it is done here.
#
# The wire estimate of this repair takes the resistance and capacitance per micron fitted to the
# extracted wires of the last routed run of the top, which were higher than the layer estimate,
# and keeps a margin on capacitance as well as on slew. The trees that it builds from the test
# ports are then kept from later repairs: the setup repair after the tree removed or downsized
# 1,709 of their buffers, since the functional constraints hold these nets constant.
set test_ports [get_ports {test_mode scan_en mbist_en}]
unset_case_analysis $test_ports
lassign $signal_wire_rc wire_r wire_c
set_wire_rc -signal -resistance $wire_r -capacitance $wire_c
estimate_parasitics -placement
repair_design -slew_margin $test_enable_slew_margin -cap_margin $test_enable_slew_margin
detailed_placement
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
read_sdc $::env(SDC_FILE)

# The buffer trees from the test ports, through buffers and inverters.
set test_tree {}
set pending {}
foreach port {test_mode scan_en mbist_en} {
  lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master] || [lsearch -exact $test_tree $inst] >= 0} {
      continue
    }
    lappend test_tree $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
foreach inst $test_tree {
  $inst setDoNotTouch 1
}
puts [format "test enable trees: %d buffers and inverters kept" [llength $test_tree]]

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would put the macros and the slices on a tree of their own and balance it
# against the registers only coarsely. Their clock pins leave the clock net here and join the
# register tree once it is built.
set banks {}
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  [$inst findITerm $macro_clock_pin] disconnect
  if {[lsearch -exact $block_cells [$master getName]] >= 0} {
    lappend slices $inst
  } else {
    lappend banks $inst
  }
}

# CLOCK TREE
set clock_tree_options {}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)/top_clock_tree.tcl
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options

# CLOCK PORT BUFFERS
# A clock port on the south edge lies a slice or more below the spine, and the channels between the
# slices of a row hold no rows. The port's driver alone gave that wire 240 ps of slew with the root
# buffer and the slices' taps on it, so one strong buffer takes each clock's wire where it reaches
# the spine and drives them, and each row channel that the wire crosses on the way gets a buffer of
# its own. A clock port on the west edge enters within the spine: its buffer stands at the edge, and
# the root of its tree at the spine's centre, where the tree builder's first buffer joins it.
set die [$block getDieArea]
set spine_bottom 0
set spine_top [$die yMax]
set south_rows {}
foreach slice $slices {
  set box [$slice getBBox]
  if {[$box yMax] < [[$block getDieArea] yCenter]} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    lappend south_rows [list [$box yMin] [$box yMax]]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set south_rows [lsort -unique -integer -index 0 $south_rows]
set spine_centre [list [expr {[$die xCenter] / double($dbu)}] [expr {($spine_bottom + $spine_top) / 2.0 / $dbu}]]
set roots_moved 0
foreach clock_port {pclk clk} {
  set port_box [[$block findBTerm $clock_port] getBBox]
  if {[$port_box xMin] == [$die xMin]} {
    set feeds [list [list root $spine_centre] \
      [list port [list [expr {[$port_box xMax] / double($dbu) + 1.0}] [expr {[$port_box yCenter] / double($dbu)}]]]]
  } else {
    set feeds [list [list port [list [expr {[$port_box xCenter] / double($dbu)}] [expr {$spine_bottom / double($dbu) + 1.0}]]]]
    foreach lower [lrange $south_rows 0 end-1] upper [lrange $south_rows 1 end] {
      set channel_y [expr {([lindex $lower 1] + [lindex $upper 0]) / 2.0 / $dbu}]
      lappend feeds [list feed [list [expr {[$port_box xCenter] / double($dbu)}] $channel_y]]
    }
  }
  set loads [get_pins -of_objects [get_nets $clock_port] -filter "direction == input"]
  set port_buffer ""
  set feed_buffers {}
  foreach feed $feeds {
    lassign $feed role location
    set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins $loads -location $location \
      -buffer_name ${clock_port}_$role -net_name ${clock_port}_$role]
    lappend feed_buffers [get_name $buffer]
    if {$port_buffer eq ""} {
      set port_buffer $buffer
    }
    if {$role eq "root"} {
      foreach pin $loads {
        set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
        $inst setLocation {*}[lmap value $location {expr {round($value * $dbu)}}]
        puts "clock root: [$inst getName] moved beside [get_name $buffer]"
        incr roots_moved
      }
    }
    set loads [get_pins [get_name $buffer]/A]
  }
  set_dont_touch [get_cells $feed_buffers]
}
if {$roots_moved} {
  detailed_placement
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
set register_latency [mean_clock_arrival clk]
puts [format "register mean latency %.1f ps" $register_latency]

# SLICE CLOCK TREE
# The slices' clock pins stand in pairs by the vertical channel: the inner pairs at the spine's
# edges and the outer pairs a slice row further out, in the row channels. Each pair gets a buffer
# between its two pins and each pin a buffer beside it. Two trunk buffers on the root's net feed the
# pairs, each at the midpoint between the outer pair of one half and the inner pair of the other,
# so that every pin is reached through the same buffers over the same wire length in each stage,
# and the north and south halves mirror each other. The outer slices' extra distance is thus taken
# up by wire, which tracks wire from SS to FF, and no delay cell levels one slice against another.
proc clock_buffer {master name location input} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation {*}[lmap value $location {expr {round($value * $dbu)}}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $net
}
proc tree_slice_clocks {} {
  global slices block dbu spine_bottom spine_top spine_centre slice_pair_inset slice_trunk_buffer \
    slice_pair_buffer slice_clock_buffer macro_clock_pin port_buffer clock_layers slice_clock_spacing
  set rows [dict create]
  foreach slice $slices {
    dict lappend rows [[$slice getBBox] yMin] $slice
  }
  set north {}
  set south {}
  foreach y [lsort -integer [dict keys $rows]] {
    if {$y >= $spine_top} {
      lappend north $y
    } else {
      set south [linsert $south 0 $y]
    }
  }
  if {[llength $north] != 2 || [llength $south] != 2} {
    error "the mirror tree needs two slice rows in each half, found [llength $north] north and [llength $south] south"
  }
  set height [[[lindex [dict get $rows [lindex $north 0]] 0] getBBox] dy]
  set centre_x [lindex $spine_centre 0]
  set pair_y [dict create \
    north_inner [expr {$spine_top / double($dbu) - $slice_pair_inset}] \
    north_outer [expr {([lindex $north 0] + $height + [lindex $north 1]) / 2.0 / $dbu}] \
    south_inner [expr {$spine_bottom / double($dbu) + $slice_pair_inset}] \
    south_outer [expr {([lindex $south 1] + $height + [lindex $south 0]) / 2.0 / $dbu}]]
  set pair_rows [dict create north_inner [lindex $north 0] north_outer [lindex $north 1] \
    south_inner [lindex $south 0] south_outer [lindex $south 1]]
  set root_net [[[$block findInst [get_name $port_buffer]] findITerm Y] getNet]
  set branch_nets {}
  foreach {trunk pairs} {north {north_outer south_inner} south {south_outer north_inner}} {
    lassign $pairs first second
    set trunk_y [expr {([dict get $pair_y $first] + [dict get $pair_y $second]) / 2.0}]
    set trunk_net [clock_buffer $slice_trunk_buffer slice_trunk_$trunk [list $centre_x $trunk_y] $root_net]
    foreach pair $pairs {
      set y [dict get $pair_y $pair]
      set pair_net [clock_buffer $slice_pair_buffer slice_pair_$pair [list $centre_x $y] $trunk_net]
      foreach slice [dict get $rows [dict get $pair_rows $pair]] {
        lassign [[$slice findITerm $macro_clock_pin] getAvgXY] found pin_x pin_y
        set pin_net [clock_buffer $slice_clock_buffer slice_pin_[$slice getName] [list [expr {$pin_x / double($dbu)}] $y] \
          $pair_net]
        [$slice findITerm $macro_clock_pin] connect $pin_net
        puts [format "slice clock: %s from trunk %s and pair %s, trunk at %.1f um, pair at %.1f um, pin at %.1f um" \
          [$slice getName] $trunk $pair $trunk_y $y [expr {$pin_y / double($dbu)}]]
      }
      lappend branch_nets $pair_net
    }
    lappend branch_nets $trunk_net
  }

  # The branches run beside the spine's buses for most of their length. In trial4k-3 coupling made
  # up 46 of the south trunk's 67 fF, and sign-off's extraction, which lumps a segment's coupling at
  # one end, read the outer south pair 11 ps later than the flow's extraction. The trunk and pair
  # nets therefore keep their neighbours a track away, as the tree builder's rule does for its root.
  if {[info exists slice_clock_spacing]} {
    create_ndr -name slice_clock -spacing "[string map {- :} $clock_layers] *$slice_clock_spacing"
    foreach net $branch_nets {
      assign_ndr -ndr slice_clock -net [$net getName]
    }
  }
}

# Mean register arrival of the slices through their views, in ps.
proc slice_register_mean {} {
  global slices corner macro_clock_pin
  set sum 0.0
  foreach slice $slices {
    set cell [[$slice getMaster] getName]
    set insertion [expr {([view_insertion $cell $corner max] + [view_insertion $cell $corner min]) / 2.0}]
    set sum [expr {$sum + [get_property [get_pins [$slice getName]/$macro_clock_pin] arrival_max_rise] + $insertion}]
  }
  return [expr {$sum / [llength $slices]}]
}

set mirror_tree [expr {[info exists slice_clock_tree] && $slice_clock_tree eq "mirror"}]
if {$mirror_tree} {
  # SLICE LEAD
  # The slices' registers are aimed at the top's register mean plus the offset. Where they come out
  # early, delay buffers stand ahead of both trunks, which moves every slice alike. Where they come
  # out late, delay buffers stand between the root and the top's tree root, so that the top's
  # registers move later instead.
  tree_slice_clocks
  if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)/slice_clock_routing.tcl
  }
  detailed_placement
  estimate_parasitics -placement
  set lead_error [expr {$register_latency + $slice_register_offset - [slice_register_mean]}]
  set delays [expr {int(floor(abs($lead_error) / $clock_delay_step + 0.5))}]
  if {$lead_error > 0} {
    set trunks [get_pins {slice_trunk_north/A slice_trunk_south/A}]
    set location [lmap value [[$block findInst [get_name $port_buffer]] getLocation] {expr {$value / double($dbu)}}]
    for {set delay 0} {$delay < $delays} {incr delay} {
      set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins $trunks -location $location \
        -buffer_name slice_delay -net_name slice_delay]
      set_dont_touch [get_cells [get_name $buffer]]
      set trunks [get_pins [get_name $buffer]/A]
    }
  } else {
    set tree_roots [get_pins -of_objects [get_nets [get_name [get_nets -of_objects [get_pins [get_name $port_buffer]/Y]]]] \
      -filter "direction == input"]
    set tree_roots [lsearch -all -inline -glob [lmap pin $tree_roots {get_full_name $pin}] clkbuf*]
    for {set delay 0} {$delay < $delays} {incr delay} {
      set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $tree_roots] \
        -buffer_name top_delay -net_name top_delay]
      set_dont_touch [get_cells [get_name $buffer]]
    }
  }
  if {$delays} {
    detailed_placement
    estimate_parasitics -placement
    set register_latency [mean_clock_arrival clk]
  }
  puts [format "slice lead: slice registers %.1f ps %s, %d delay buffers %s, register mean latency %.1f ps, slices %.1f ps" \
    [expr {abs($lead_error)}] [expr {$lead_error > 0 ? "early" : "late"}] $delays \
    [expr {$lead_error > 0 ? "ahead of the slices" : "ahead of the top's tree"}] $register_latency [slice_register_mean]]
} else {
  # TOP TREE DELAY
  # A slice's registers lie its view's insertion delay behind its clock pin, and the earliest a pin
  # can be hung is the port buffer's net. Where that is later than the top's register mean less the
  # slice's lead, the slices' registers came out up to 24 ps behind the top's and the hierarchy
  # spread over 41 ps (closure20-12). Delay buffers then stand between the port buffer and the top's
  # tree root, so that the top's registers move later by the shortfall and the slices keep their pins.
  set port_net_arrival [get_property [get_pins [get_name $port_buffer]/Y] arrival_max_rise]
  set shortfall 0.0
  foreach slice $slices {
    set cell [[$slice getMaster] getName]
    set insertion [expr {([view_insertion $cell $corner max] + [view_insertion $cell $corner min]) / 2.0}]
    set shortfall [expr {max($shortfall, $port_net_arrival - ($register_latency - $slice_clock_lead - $insertion))}]
  }
  set top_delays [expr {int(floor($shortfall / $clock_delay_step + 0.5))}]
  set tree_roots [get_pins -of_objects [get_nets [get_name [get_nets -of_objects [get_pins [get_name $port_buffer]/Y]]]] \
    -filter "direction == input"]
  set tree_roots [lsearch -all -inline -glob [lmap pin $tree_roots {get_full_name $pin}] clkbuf*]
  for {set delay 0} {$delay < $top_delays} {incr delay} {
    set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $tree_roots] \
      -buffer_name top_delay -net_name top_delay]
    set_dont_touch [get_cells [get_name $buffer]]
  }
  if {$top_delays} {
    detailed_placement
    estimate_parasitics -placement
    set register_latency [mean_clock_arrival clk]
  }
  puts [format "top tree delay: slices %.1f ps short, %d delay buffers, register mean latency %.1f ps" $shortfall \
    $top_delays $register_latency]
}

# UNGATED TREE NETS
# Each net of the clk tree ahead of the clock gates and leaf buffers, with the arrival at its
# driver. A tap on a leaf net slowed the clock gates on it and the registers behind them by up to
# 60 ps, so only nets that drive buffers alone take taps. The first is the port buffer's output,
# since taps on the port's own wire slowed the whole tree by 40 ps.
set root_net [[[$block findInst [get_name $port_buffer]] findITerm Y] getNet]
set tree_nets [list $root_net [get_property [get_pins [get_name $port_buffer]/Y] arrival_max_rise]]
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] || [string match slice_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    lappend pending $output
    set branch 1
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
        set branch 0
        break
      }
    }
    if {$branch} {
      lappend tree_nets $output [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    }
  }
}

# HANGING A MACRO ON THE TREE
# The pin is hung on the nearest tree net whose driver leads the registers' mean by the lead, or
# on the earliest net if none does. One buffer stands at the tap, so that the tree net carries no
# long wire, and one at the macro's pin.
proc hang_clock_pin {inst lead tap_cell pin_cell prefix} {
  global tree_nets register_latency dbu macro_clock_pin
  set pin [$inst findITerm $macro_clock_pin]
  lassign [$pin getAvgXY] found x y
  set best ""
  set earliest ""
  foreach {net arrival} $tree_nets {
    if {$earliest eq "" || $arrival < $earliest_arrival} {
      set earliest $net
      set earliest_arrival $arrival
    }
    if {$arrival > $register_latency - $lead} {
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
    puts [format "clock lead short: %s needs %.1f ps ahead of the mean of %.1f ps, hung on %s at %.1f ps" \
      [$inst getName] $lead $register_latency [$earliest getName] $earliest_arrival]
    set best $earliest
    set iterm [lindex [$best getITerms] 0]
    lassign [$iterm getAvgXY] found load_x load_y
    set nearest [expr {abs($load_x - $x) + abs($load_y - $y)}]
    set tap [list [expr {$load_x / double($dbu)}] [expr {$load_y / double($dbu)}]]
  }
  $pin connect $best
  set box [$inst getBBox]
  set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set location [list [expr {($x + $side * 2 * $dbu) / double($dbu)}] [expr {$y / double($dbu)}]]
  set near [insert_buffer -buffer_cell $pin_cell -load_pins [get_pins [$inst getName]/$macro_clock_pin] \
    -location $location -buffer_name ${prefix}_clock -net_name ${prefix}_clock]
  set far [insert_buffer -buffer_cell $tap_cell -load_pins [get_pins [get_name $near]/A] \
    -location $tap -buffer_name ${prefix}_tap -net_name ${prefix}_tap]
  set_dont_touch [get_cells [list [get_name $near] [get_name $far]]]
  puts [format "%s clock: %s from %s, %.1f um away" $prefix [$inst getName] [$best getName] \
    [expr {$nearest / double($dbu)}]]
}

# BANK CLOCKS
foreach bank $banks {
  hang_clock_pin $bank $bank_clock_lead $bank_tap_buffer $bank_clock_buffer bank
}

# SLICE CLOCKS
# The lead holds the mean of the view's shortest and longest insertion.
if {!$mirror_tree} {
  foreach slice $slices {
    set cell [[$slice getMaster] getName]
    set insertion [expr {([view_insertion $cell $corner max] + [view_insertion $cell $corner min]) / 2.0}]
    hang_clock_pin $slice [expr {$slice_clock_lead + $insertion}] $slice_tap_buffer $slice_clock_buffer slice
  }

  # The northern slices' pins lie 100 um from the port buffer's net and the southern ones beside it,
  # which put the southern slices' registers 27 ps early. Delay buffers ahead of the slices' tap
  # buffers bring every slice's pin within half a step of the latest pin, or of the pin that puts the
  # slice's registers the offset behind the top's mean, whichever is later.
  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return ""
  }
  estimate_parasitics -placement
  set latest_pin 0
  set register_mean [mean_clock_arrival clk]
  foreach slice $slices {
    set cell [[$slice getMaster] getName]
    set insertion [expr {([view_insertion $cell $corner max] + [view_insertion $cell $corner min]) / 2.0}]
    set latest_pin [expr {max($latest_pin, [get_property [get_pins [$slice getName]/$macro_clock_pin] arrival_max_rise],
      $register_mean + $slice_register_offset - $insertion)}]
  }
  foreach slice $slices {
    set count 0
    while {[get_property [get_pins [$slice getName]/$macro_clock_pin] arrival_max_rise] < $latest_pin - $clock_delay_step / 2.0} {
      set near [driver_of [[$slice findITerm $macro_clock_pin] getNet]]
      set tap [driver_of [[$near findITerm A] getNet]]
      lassign [$tap getLocation] tap_x tap_y
      unset_dont_touch [get_cells [$tap getName]]
      set delay [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$tap getName]/A] \
        -location [list [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]] \
        -buffer_name slice_delay -net_name slice_delay]
      set_dont_touch [get_cells [list [$tap getName] [get_name $delay]]]
      incr count
      estimate_parasitics -placement
    }
    puts [format "%s clock pin %.1f ps after %d delay buffers, latest %.1f ps" [$slice getName] \
      [get_property [get_pins [$slice getName]/$macro_clock_pin] arrival_max_rise] $count $latest_pin]
  }
}
detailed_placement

estimate_parasitics -placement
puts [format "register mean latency with the macros hung %.1f ps" [mean_clock_arrival clk]]

file mkdir $build_dir/cts
report_cts -out_file $build_dir/cts/tree_cts.rpt
report_design_area
write_db $build_dir/cts/built.odb
