# CLOCK BRANCHES OF THE TOP
# The clock arrival of every leaf group of the top's clk tree, that is each clock gate's branch
# (the gate or a layout copy of it, with the buffers below it) and each plain leaf buffer, in one
# session of one corner, and the clock path of chosen registers net by net. Run on a layout
# database with the wire estimate of a stage, or with extracted parasitics:
#   LEVEL=malinau_pcl BUILD_ROOT=... DB=... SDC=... PARASITICS=placement|global_routing=GUIDES|extract|SPEF
#   CORNER=SS OUT=table.txt [PATH_SINKS="pin pin ..."|auto|from:PATHS PATHS_OUT=paths.txt] [TREE_OUT=tree.txt]
# The slices appear as their clock pins, since a slice is a timing view in this session.
set ::env(FLOW_DIR) [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set ::env(BUILD_DIR) $::env(BUILD_ROOT)/$::env(LEVEL)
source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl
source $flow_dir/clock_groups.tcl

set db_file $::env(DB)
set parasitics $::env(PARASITICS)
set out $::env(OUT)
foreach file [concat [list $db_file] $::env(SDC)] {
  if {![file readable $file]} {
    error "can't read $file"
  }
}
read_db $db_file
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
# The estimate of a stage, global routes read back from the stage's guides, the session's own
# extraction, or an extracted file.
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {[string match global_routing=* $parasitics]} {
  set guides [lindex [split $parasitics =] 1]
  if {![file readable $guides]} {
    error "can't read the guides $guides"
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  read_guides $guides
  estimate_parasitics -global_routing
} elseif {$parasitics eq "extract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out.spef
  read_spef $out.spef
} else {
  if {![file readable $parasitics]} {
    error "can't read $parasitics"
  }
  read_spef $parasitics
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "INFO clock branches at $corner of $db_file with $parasitics parasitics"

proc ps {value} {
  return [expr {$value eq "" || $value eq "INF" || $value eq "-INF" ? "nan" : $value}]
}
set groups [dict create]
set kinds [dict create]
# A slice's row gives its clock pin, since its registers lie inside its timing view.
foreach entry [lindex [register_groups [get_clocks clk]] 0] {
  lassign $entry pin kind group
  set arrival [get_property $pin arrival_max_rise]
  dict lappend groups $group $arrival
  dict set kinds $group $kind
  if {$kind ne "slice"} {
    if {![info exists earliest] || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {![info exists latest] || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
}
set channel [open $out w]
puts $channel "# group kind sinks min_ps mean_ps max_ps x_um y_um ($corner, $parasitics, $db_file)"
dict for {name values} $groups {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $channel [format "%s %s %d %.2f %.2f %.2f %.1f %.1f" $name [dict get $kinds $name] [llength $values] $low $mean \
    $high [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $channel
puts "INFO [dict size $groups] leaf groups written to $out"

# CLOCK PATHS
# For each chosen register, the clock path from the port: each net with its driver's cell, the
# driver's input and output arrival and output slew, the arrival at the load on the path, the
# net's fanout, its routed length by layer and its pins' half-perimeter.
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "-"
  }
  set lengths [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
  }
  set text {}
  global dbu
  dict for {layer length} $lengths {
    lappend text [format "%s:%.1f" $layer [expr {$length / double($dbu)}]]
  }
  return [expr {[llength $text] ? [join $text ,] : "-"}]
}
proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  global dbu
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# PATH_SINKS=auto takes the earliest and the latest register of the top in this session.
# PATH_SINKS=from:FILE takes the registers of another session's path file.
if {[info exists ::env(PATH_SINKS)] && $::env(PATH_SINKS) eq "auto"} {
  set ::env(PATH_SINKS) "[lindex $earliest 1] [lindex $latest 1]"
} elseif {[info exists ::env(PATH_SINKS)] && [string match from:* $::env(PATH_SINKS)]} {
  set source_file [string range $::env(PATH_SINKS) 5 end]
  if {![file readable $source_file]} {
    error "can't read $source_file"
  }
  set channel [open $source_file]
  set sinks {}
  while {[gets $channel line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    set sink [lindex [regexp -all -inline {\S+} $line] 0]
    if {$sink ni $sinks} {
      lappend sinks $sink
    }
  }
  close $channel
  if {![llength $sinks]} {
    error "$source_file names no register"
  }
  set ::env(PATH_SINKS) [join $sinks " "]
}
if {[info exists ::env(PATH_SINKS)] && $::env(PATH_SINKS) ne ""} {
  set channel [open $::env(PATHS_OUT) w]
  puts $channel "# sink net driver cell fanout in_ps out_ps slew_ps load_ps hpwl_um routed_um layers ($corner, $parasitics)"
  foreach sink [regexp -all -inline {\S+} $::env(PATH_SINKS)] {
    set pin [get_pins [string map {[ \\[ ] \\]} $sink]]
    if {[llength $pin] != 1} {
      error "no single pin $sink"
    }
    set rows {}
    for {set step 0} {$step < 64} {incr step} {
      set driver [clock_driver_pin $pin]
      if {$driver eq ""} {
        break
      }
      set net [get_nets -of_objects $pin]
      set db_net [$block findNet [get_full_name $net]]
      set fanout [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
      set load_arrival [ps [get_property $pin arrival_max_rise]]
      set length [expr {[$db_net getWire] eq "NULL" ? 0 : [[$db_net getWire] getLength] / double($dbu)}]
      if {[get_property $driver is_port]} {
        lappend rows [format "%s %s %s port %d nan %s %s %s %.1f %.1f %s" $sink [get_full_name $net] [get_full_name $driver] \
          $fanout [ps [get_property $driver arrival_max_rise]] [ps [get_property $driver slew_max]] $load_arrival \
          [half_perimeter $db_net] $length [wire_layers $db_net]]
        break
      }
      set cell [get_cells -of_objects $driver]
      set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
      foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
        if {[llength [get_property $candidate clocks]]} {
          set input $candidate
        }
      }
      lappend rows [format "%s %s %s %s %d %s %s %s %s %.1f %.1f %s" $sink [get_full_name $net] [get_full_name $cell] \
        [get_property $cell ref_name] $fanout [ps [get_property $input arrival_max_rise]] \
        [ps [get_property $driver arrival_max_rise]] [ps [get_property $driver slew_max]] $load_arrival \
        [half_perimeter $db_net] $length [wire_layers $db_net]]
      set pin $input
    }
    foreach row [lreverse $rows] {
      puts $channel $row
    }
  }
  close $channel
  puts "INFO clock paths written to $::env(PATHS_OUT)"
}

# TREE NETS
# Every net of the clk tree above the registers: driver, its cell, input and output arrival, output
# slew, fanout, the earliest and latest arrival at its loads, half-perimeter and routed length.
if {[info exists ::env(TREE_OUT)]} {
  set channel [open $::env(TREE_OUT) w]
  puts $channel "# net driver cell fanout in_ps out_ps slew_ps load_min_ps load_max_ps hpwl_um routed_um layers ($corner, $parasitics)"
  set pending [list [get_nets -of_objects [get_ports clk]]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    set db_net [$block findNet [get_full_name $net]]
    set loads {}
    set driver ""
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
        continue
      }
      lappend loads [get_property $pin arrival_max_rise]
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|ICG)} $master] && [get_property $pin lib_pin_name] in {A CLK}} {
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    if {![llength $loads]} {
      continue
    }
    if {$driver eq ""} {
      set name [get_full_name $net]
      set cell port
      set in nan
      set out 0.0
      set slew [ps [get_property [get_ports clk] slew_max]]
    } else {
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      set cell [get_property $inst ref_name]
      set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
      foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $candidate lib_pin_name] in {A CLK}} {
          set input $candidate
        }
      }
      set in [ps [get_property $input arrival_max_rise]]
      set out [ps [get_property $driver arrival_max_rise]]
      set slew [ps [get_property $driver slew_max]]
    }
    set length [expr {[$db_net getWire] eq "NULL" ? 0 : [[$db_net getWire] getLength] / double($dbu)}]
    puts $channel [format "%s %s %s %d %s %s %s %s %s %.1f %.1f %s" [get_full_name $net] $name $cell [llength $loads] $in $out \
      $slew [ps [tcl::mathfunc::min {*}$loads]] [ps [tcl::mathfunc::max {*}$loads]] [half_perimeter $db_net] $length \
      [wire_layers $db_net]]
  }
  close $channel
  puts "INFO [dict size $seen] tree nets written to $::env(TREE_OUT)"
}
