set level $::env(LEVEL)
set stage_dbs $::env(STAGE_DBS)
set table_file $::env(CLASS_TABLE)
set summary_file $::env(CLASS_SUMMARY)
source $::env(FLOW_DIR)/$level.tcl

proc load_db {file} {
  if {![file readable $file]} {
    error "can't read $file"
  }
  if {[ord::get_db_block] ne "NULL"} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  read_db $file
  return [ord::get_db_block]
}

proc leaf_name {name} {
  return [lindex [split [string map {\\ ""} $name] /] end]
}

# NAMES OF ADDED CELLS
# Leaf name patterns of the cells that layout steps add, in order of trial, with class and kind.
set added_patterns {
  {^clk(buf|load)_}             {clock tree} {tree builder}
  {^bank_(tap|clock)\d*$}       {clock tree} {bank tap and clock}
  {^slice_(tap|clock)\d*$}      {clock tree} {slice tap and clock}
  {^slice_delay\d*$}            {clock tree} {slice delay}
  {^p?clk_port\d*$}             {clock tree} {clock port}
  {^rebuffer\d+$}               repair rebuffer
  {^split\d+$}                  repair split
  {^clone\d+$}                  repair clone
  {^remap\d+$}                  repair remap
  {^load_slew\d+$}              repair {wire slew}
  {^max_cap\d+$}                repair {wire capacitance}
  {^max_length\d+$}             repair {max length}
  {^wire\d+$}                   repair wire
  {^(input|output)\d+$}         repair {port buffer}
  {^port_buffer\d+$}            repair {port buffer}
  {^scan_hold\d+$}              hold scan_hold
  {^hold\d+$}                   hold hold
  {^eco\d+_cell_\d+$}           eco {functional patch}
  {^scan_out_buffer_\d+$}       scan {scan output buffer}
}

proc classify {inst stage} {
  global added_patterns start_label
  set master [$inst getMaster]
  set cell [$master getName]
  set name [leaf_name [$inst getName]]
  set type [$master getType]
  if {[$master isFiller] || $type eq "CORE_SPACER" || [string match FILLER* $cell]} {
    return {physical filler}
  }
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $cell]} {
    return {physical tap}
  }
  if {[string match DECAP* $cell]} {
    return {physical decap}
  }
  if {[$master isBlock]} {
    return [list macro $cell]
  }
  if {[string match $::spare_prefix* $name]} {
    return [list spare [expr {[string match SDF* $cell] ? "flop" : [string match TIE* $cell] ? "tie" : "gate"}]]
  }
  if {[string match TIE* $cell]} {
    return {tie tie}
  }
  if {[string match ICG* $cell]} {
    return [list {clock gate} [expr {[regexp {_copy\d+$} $name] ? "layout copy" : "synthesis"}]]
  }
  if {[string match SDF* $cell]} {
    return {flop scan}
  }
  if {[regexp {^(DFF|DHL|DLL|DLH)} $cell]} {
    return {flop {other sequential}}
  }
  foreach {pattern class kind} $added_patterns {
    if {[regexp $pattern $name]} {
      return [list $class $kind]
    }
  }
  if {$stage eq $start_label} {
    return {logic synthesis}
  }
  error "can't classify [$inst getName] ($cell), first seen at $stage"
}

# STAGE THAT ADDED EACH CELL
# Stages are given in flow order as label=database, the last being the final database. A cell
# belongs to the first stage whose database holds its name, and is classified there.
set added [dict create]
set first_seen [dict create]
set start_label [lindex [split [lindex $stage_dbs 0] =] 0]
foreach entry $stage_dbs {
  if {![regexp {^([^=]+)=(.+)$} $entry -> label file]} {
    error "stage '$entry' is not label=database"
  }
  set block [load_db $file]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $added $name]} {
      lassign [classify $inst $label] class kind
      dict set added $name [list $label $class $kind]
      dict incr first_seen [list $class $kind $label]
      incr count
    }
  }
  puts "stage $label: [llength [$block getInsts]] cells, $count first seen"
}
set final_db $file

# SCAN INPUTS BEHIND A CELL
# The output is followed through buffers and delay cells to the pins that it reaches.
proc reaches_scan_input {inst} {
  set pending [list $inst]
  set seen [dict create]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set pin [[$load getMTerm] getName]
        set next [$load getInst]
        if {$pin eq "SI" || [string match scan_in* $pin]} {
          return 1
        }
        if {[regexp {^(BUF|HB)} [[$next getMaster] getName]] && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend pending $next
        }
      }
    }
  }
  return 0
}

# FINAL DATABASE
# The last stage, still loaded.
set block [ord::get_db_block]
set table [open $table_file w]
puts $table [join {instance cell class kind stage vt scan_input area_um2} \t]
set counts [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [dict get $added $name] stage class kind
  if {$class eq "physical"} {
    set stage -
  }
  set cell [[$inst getMaster] getName]
  set vt [expr {[regexp {_ASAP7_75t_(\w+)$} $cell -> flavour] ? $flavour : "-"}]
  set scan_input -
  if {$class eq "hold"} {
    set scan_input [expr {[reaches_scan_input $inst] ? "yes" : "no"}]
  }
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  puts $table [join [list $name $cell $class $kind $stage $vt $scan_input [format %.4f $area]] \t]
  set key [list $class $kind $stage]
  if {![dict exists $counts $key]} {
    dict set counts $key {0 0 0 0.0}
  }
  lassign [dict get $counts $key] number slvt scan total_area
  dict set counts $key [list [incr number] [expr {$slvt + ($vt eq "SL")}] [expr {$scan + ($scan_input eq "yes")}] \
    [expr {$total_area + $area}]]
}
close $table

# SUMMARY
# Rows by class, kind and stage. Placed cells are all but fill, taps and macros.
set summary [open $summary_file w]
puts $summary "level $level, final database $final_db"
puts $summary [format "%-11s %-20s %-12s %7s %6s %6s %10s" class kind stage cells slvt scan_in area_um2]
set placed 0
set placed_slvt 0
foreach key [lsort [dict keys $counts]] {
  lassign $key class kind stage
  lassign [dict get $counts $key] number slvt scan area
  puts $summary [format "%-11s %-20s %-12s %7d %6d %6s %10.1f" $class $kind $stage $number $slvt \
    [expr {$class eq "hold" ? $scan : "-"}] $area]
  if {$class ni {physical macro}} {
    incr placed $number
    incr placed_slvt $slvt
  }
}
puts $summary [format "placed cells %d, of which SLVT %d (%.1f%%)" $placed $placed_slvt [expr {100.0 * $placed_slvt / $placed}]]

# Cells that each stage added, with those that the final database still holds.
puts $summary [format "\n%-11s %-20s %-14s %7s %7s" class kind stage added final]
foreach key [lsort [dict keys $first_seen]] {
  lassign $key class kind stage
  if {$class eq "physical" || $stage eq $start_label} {
    continue
  }
  set kept [expr {[dict exists $counts $key] ? [lindex [dict get $counts $key] 0] : 0}]
  puts $summary [format "%-11s %-20s %-14s %7d %7d" $class $kind $stage [dict get $first_seen $key] $kept]
}
close $summary
puts "classes: $placed placed cells in [dict size $counts] rows, table $table_file"
