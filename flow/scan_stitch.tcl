source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl
source $flow_dir/stage_report.tcl

if {$corner ne $scan_order_corner} {
  error "the chains are ordered at $scan_order_corner, and this session holds $corner"
}
read_db $build_dir/cts/built.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK ARRIVALS ON GLOBAL ROUTES
# The tree's estimate moved by 12 to 60 ps once routed, so the order is read on global routes. The
# routes are dropped again, and global routing starts afresh after the repairs.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing

# SCAN FLOPS BY CLOCK DOMAIN
set domain_flops [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match $spare_prefix* $name]} {
    incr spare_flops
    continue
  }
  set clock_pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
  set clocks [lsort [get_full_name [get_property $clock_pin clocks]]]
  if {[llength $clocks] != 1 || ![dict exists $scan_domains $clocks]} {
    error "scan flop $name is clocked by '$clocks', which has no chains"
  }
  set leaf ""
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [[$iterm getInst] getName]
    }
  }
  lassign [[$inst findITerm SI] getAvgXY] found x y
  set arrival [get_property $clock_pin arrival_max_rise]
  dict lappend domain_flops $clocks [list $inst $x $y $leaf $arrival]
}
puts "scan flops: [expr {[llength [concat {*}[dict values $domain_flops]]]}] in chains, $spare_flops spares left out"

# CHAINS BY LOCATION
# Each domain's flops are taken up and down vertical strips in turn and cut into chains of equal
# length, so every chain covers one stretch of the core.
set core [$block getCoreArea]
set strip [expr {round($scan_strip_width * $dbu)}]
proc serpentine_key {x y} {
  set column [expr {($x - [$::core xMin]) / $::strip}]
  set height [expr {$column % 2 ? -$y : $y}]
  return [list $column $height]
}
proc compare_keys {a b} {
  foreach i {0 1} {
    set difference [expr {[lindex $a $i] - [lindex $b $i]}]
    if {$difference != 0} {
      return [expr {$difference < 0 ? -1 : 1}]
    }
  }
  return 0
}

# ORDER INSIDE A CHAIN
# The flops of one tree leaf form a group. Groups follow each other by falling clock arrival, so
# that a hop between groups launches no earlier than it captures. Groups within the tie window of
# the latest one left count as tied, and the nearest of them comes next, which keeps the hops
# short. Inside a group the nearest flop comes next.
proc manhattan {x0 y0 x1 y1} {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}
proc order_chain {flops x y} {
  global scan_order_tie
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set pending {}
  dict for {leaf members} $groups {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [lindex $flop 4]}]
    }
    lappend pending [list $leaf [expr {$sum / [llength $members]}] $members]
  }
  set pending [lsort -real -decreasing -index 1 $pending]
  set ordered {}
  while {[llength $pending]} {
    set latest [lindex $pending 0 1]
    set best -1
    for {set index 0} {$index < [llength $pending]} {incr index} {
      lassign [lindex $pending $index] leaf arrival members
      if {$arrival < $latest - $scan_order_tie} {
        break
      }
      foreach flop $members {
        set distance [manhattan $x $y [lindex $flop 1] [lindex $flop 2]]
        if {$best < 0 || $distance < $nearest} {
          set best $index
          set nearest $distance
        }
      }
    }
    set members [lindex $pending $best 2]
    set pending [lreplace $pending $best $best]
    while {[llength $members]} {
      set next -1
      for {set index 0} {$index < [llength $members]} {incr index} {
        set flop [lindex $members $index]
        set distance [manhattan $x $y [lindex $flop 1] [lindex $flop 2]]
        if {$next < 0 || $distance < $nearest} {
          set next $index
          set nearest $distance
        }
      }
      set flop [lindex $members $next]
      set members [lreplace $members $next $next]
      lappend ordered $flop
      lassign [[[lindex $flop 0] findITerm QN] getAvgXY] found x y
    }
  }
  return $ordered
}

# BLOCK CHAINS
# A hardened block's own chains begin the top's core chains, as the RTL connects the blocks' scan
# inputs to the top's scan input ports. Where the RTL runs a chain through several blocks, one block's
# scan output driving the next one's scan input, all of them head the top's chain in that order. Only
# the top's flops are ordered behind the last.
set hardened {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $block_cells [[$inst getMaster] getName]] >= 0} {
    lappend hardened [list [$inst getName] $inst]
  }
}
set block_chains {}
foreach entry [lsort -dictionary -index 0 $hardened] {
  for {set chain 0} {$chain < $block_scan_chains} {incr chain} {
    lappend block_chains [list [lindex $entry 1] $chain]
  }
}
proc block_chains_from {net} {
  set found {}
  while {$net ne "NULL"} {
    set next [block_chain_on $net 0]
    if {$next eq ""} {
      break
    }
    lappend found $next
    lassign $next inst chain
    set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
  }
  return $found
}
# The block chain whose scan input a net reaches, through the buffers that repair put on it. An
# outer slice of the 4K part lies about 500 um from the scan pins, which repair covers with a dozen.
proc block_chain_on {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain] && [[$inst getMaster] isBlock]} {
      return [list $inst $chain]
    }
  }
  if {$depth < 32} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          set found [block_chain_on $output [expr {$depth + 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# STITCH
proc output_net {element} {
  lassign $element inst chain
  set pin [expr {$chain eq "" ? "QN" : "scan_out\[$chain\]"}]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_out_$chain"]
    $iterm connect $net
  }
  return $net
}
proc input_iterm {element} {
  lassign $element inst chain
  set pin [expr {$chain eq "" ? "SI" : "scan_in\[$chain\]"}]
  return [$inst findITerm $pin]
}
proc release_net {net} {
  # A tie cell held the unstitched scan output low, and it goes once its net drives nothing.
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $net
  }
}
proc connect_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    release_net $old
  }
  $iterm connect $net
}

set report [open $build_dir/cts/scan_chains.txt w]
set hops [open $build_dir/cts/scan_hops.txt w]
puts $hops "chain hop from to launch_ps capture_ps length_um leaf"
set chain 0
set block_index 0
foreach {domain count} $scan_domains {
  set flops [lsort -command {apply {{a b} {
    compare_keys [serpentine_key [lindex $a 1] [lindex $a 2]] [serpentine_key [lindex $b 1] [lindex $b 2]]
  }}} [dict get $domain_flops $domain]]
  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "chain $chain has no scan_in\[$chain\] or scan_out\[$chain\] port"
    }

    set leaders {}
    set entry [$scan_in getBBox]
    if {$domain eq $block_scan_domain && [$scan_in getNet] ne "NULL"} {
      set leaders [block_chains_from [$scan_in getNet]]
    }
    if {[llength $leaders]} {
      lassign [lindex $leaders end] leader_inst leader_chain
      set entry [[$leader_inst findITerm "scan_out\[$leader_chain\]"] getBBox]
      incr block_index [llength $leaders]
    }
    set segment [order_chain [lrange $flops $first $last] [$entry xCenter] [$entry yCenter]]
    set elements {}
    foreach leader $leaders {
      lappend elements [concat $leader [list "" ""]]
    }
    foreach flop $segment {
      lappend elements [list [lindex $flop 0] "" [lindex $flop 4] [lindex $flop 3]]
    }

    # Each hop with the clock arrivals at both flops, the length between output and input, and
    # whether it stays on the leaf or starts a new group.
    for {set hop 1} {$hop < [llength $elements]} {incr hop} {
      lassign [lindex $elements [expr {$hop - 1}]] from from_chain launch from_leaf
      lassign [lindex $elements $hop] to to_chain capture to_leaf
      if {$to_chain ne ""} {
        continue
      }
      set from_pin [expr {$from_chain eq "" ? "QN" : "scan_out\[$from_chain\]"}]
      lassign [[$from findITerm $from_pin] getAvgXY] found x0 y0
      lassign [[$to findITerm SI] getAvgXY] found x1 y1
      puts $hops [format "%d %d %s %s %s %.1f %.1f %s" $chain $hop [$from getName] [$to getName] \
        [expr {$launch eq "" ? "block" : [format %.1f $launch]}] $capture \
        [expr {[manhattan $x0 $y0 $x1 $y1] / double($dbu)}] [expr {$from_leaf eq $to_leaf ? "same" : "new"}]]
    }

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $net
    }
    # A block chain behind the first keeps the input that the RTL gave it.
    set head 1
    foreach element $elements {
      if {$head || [lindex $element 1] eq ""} {
        connect_input [input_iterm [lrange $element 0 1]] $net
      }
      set net [output_net [lrange $element 0 1]]
      set head 0
    }
    # The last flop may be a port register, whose output net then carried two ports, and the
    # slice's timing view gave that port 818 ps from the clock. The scan output takes a buffer.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm Y] connect $net
    set port_box [$scan_out getBBox]
    $buffer setLocation [expr {min(max([$port_box xCenter], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
      [expr {min(max([$port_box yCenter], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setPlacementStatus PLACED
    set old [$scan_out getNet]
    $scan_out disconnect
    release_net $old
    $scan_out connect $net

    puts $report "chain $chain domain $domain elements [llength $elements]"
    foreach element $elements {
      lassign $element inst block_chain
      puts $report "  [$inst getName][expr {$block_chain eq "" ? "" : " scan_in\[$block_chain\]"}]"
    }
    puts "scan chain $chain: $domain, [llength $elements] elements"
    incr chain
  }
}
close $report
close $hops
if {$block_index != [llength $block_chains]} {
  error "[expr {[llength $block_chains] - $block_index}] block chains were left out"
}

# CLOCK TREE KEPT
# The order holds only while the tree stays as it was read, so every cell between the clock ports
# and the clock pins of the registers, banks and blocks is kept from later repair and sizing.
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]] || $pin eq "clk" && [$master isBlock]} {
      lappend pending [$iterm getNet]
    }
  }
}
set tree [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [dict exists $tree [$inst getName]]} {
      continue
    }
    dict set tree [$inst getName] $inst
    foreach input [$inst getITerms] {
      set pin [[$input getMTerm] getName]
      if {[$input isInputSignal] && ($pin eq "A" || $pin eq "CLK")} {
        lappend pending [$input getNet]
      }
    }
  }
}
dict for {name inst} $tree {
  $inst setDoNotTouch 1
}
puts "clock tree: [dict size $tree] cells kept"

file mkdir $build_dir/cts
global_connect
write_db $build_dir/cts/stitch.odb
