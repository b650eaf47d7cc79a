source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/timing_report.tcl

read_db $build_dir/place/gplace.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS BY CLOCK DOMAIN
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set clocks [lsort [get_full_name [get_property [get_pins -of_objects [get_cells $name] -filter "name == CLK"] clocks]]]
  if {[llength $clocks] != 1 || ![dict exists $scan_domains $clocks]} {
    error "scan flop $name is clocked by '$clocks', which has no chains"
  }
  lassign [$inst getLocation] x y
  dict lappend domain_flops $clocks [list $inst $x $y]
}

# ORDER BY LOCATION
# Flops are taken up and down vertical strips in turn, and each domain's order is cut into
# chains of equal length, so every chain covers one stretch of the core.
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

proc distance {box x y} {
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# BLOCK CHAINS
# A hardened block's own chains begin the top's core chains, one each, so that the block's scan
# inputs take the top's scan input ports as the RTL connects them.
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

set report [open $build_dir/place/scan_chains.txt w]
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

    # The stretch runs in the direction that puts its ends nearer whatever leads into it, the scan
    # input or a block's chain, and the scan output.
    set segment [lrange $flops $first $last]
    set exit_box [$scan_out getBBox]
    set entry_box [$scan_in getBBox]
    set leader {}
    if {$domain eq $block_scan_domain && $block_index < [llength $block_chains]} {
      set leader [lindex $block_chains $block_index]
      set entry_box [[[lindex $leader 0] findITerm "scan_out\[[lindex $leader 1]\]"] getBBox]
      incr block_index
    }
    lassign [lindex $segment 0] head head_x head_y
    lassign [lindex $segment end] tail tail_x tail_y
    set forward [expr {[distance $entry_box $head_x $head_y] + [distance $exit_box $tail_x $tail_y]}]
    set backward [expr {[distance $entry_box $tail_x $tail_y] + [distance $exit_box $head_x $head_y]}]
    if {$backward < $forward} {
      set segment [lreverse $segment]
    }
    set elements {}
    if {$leader ne ""} {
      lappend elements $leader
    }
    foreach flop $segment {
      lappend elements [list [lindex $flop 0] ""]
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $net
    }
    foreach element $elements {
      connect_input [input_iterm $element] $net
      set net [output_net $element]
    }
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
if {$block_index != [llength $block_chains]} {
  error "[expr {[llength $block_chains] - $block_index}] block chains were left out"
}

estimate_parasitics -placement
report_stage_timing $build_dir/place/stitch_timing.rpt
write_db $build_dir/place/stitch.odb
write_def $build_dir/place/stitch.def
