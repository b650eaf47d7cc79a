set level $::env(LEVEL)
set ::env(FLOW_DIR) [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set ::env(BUILD_ROOT) [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set ::env(BUILD_DIR) $::env(BUILD_ROOT)/$level
source $::env(FLOW_DIR)/platform.tcl

set layout $::env(LAYOUT)
set start_layout [expr {[info exists ::env(START_LAYOUT)] ? $::env(START_LAYOUT) : "$build_dir/scan/scan.def"}]
set figures_file [expr {[info exists ::env(FIGURES)] ? $::env(FIGURES) : ""}]
set max_slvt_share [expr {[info exists ::env(MAX_SLVT_SHARE)] ? $::env(MAX_SLVT_SHARE) : 0.35}]
set max_channel [expr {[info exists ::env(MAX_CHANNEL)] ? $::env(MAX_CHANNEL) : 12.0}]

set failures 0
set figures {}
proc check {ok message} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $message"
  if {!$ok} {
    incr ::failures
  }
}
proc figure {name value} {
  lappend ::figures $name $value
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc load_layout {file} {
  if {![file readable $file]} {
    error "can't read $file"
  }
  if {[ord::get_db_block] ne "NULL"} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  if {[string match *.def $file]} {
    read_def $file
  } else {
    read_db $file
  }
  set ::block [ord::get_db_block]
  set ::tech [$::block getTech]
  set ::dbu [$::block getDbUnitsPerMicron]
  set ::die [$::block getDieArea]
}

# A DEF holds no core box, so the core is the die less the flow's margin.
proc core_box {} {
  set margin [expr {round($::core_margin * $::dbu)}]
  set core [odb::Rect]
  $core init [expr {[$::die xMin] + $margin}] [expr {[$::die yMin] + $margin}] \
    [expr {[$::die xMax] - $margin}] [expr {[$::die yMax] - $margin}]
  return $core
}

proc is_physical {master} {
  return [expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || \
    [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]}]
}

# STARTING UTILIZATION AND OUTLINE
if {$level eq "pcl_slice"} {
  load_layout $start_layout
  set core [core_box]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[is_physical [$inst getMaster]]} {
      continue
    }
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set utilization [expr {$cell_area / ([um [$core dx]] * [um [$core dy]])}]
  set aspect [expr {double([$core dx]) / [$core dy]}]
  figure start_utilization_pct [format %.2f [expr {100 * $utilization}]]
  figure outline_ratio [format %.3f $aspect]
  puts "INFO starting figures from $start_layout"
  check [expr {abs($utilization - $core_utilization) <= 0.01}] \
    [format "starting utilization %.1f%% against %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
  check [expr {abs($aspect - $core_aspect) <= 0.02 * $core_aspect}] \
    [format "core outline %.3f:1 against %.2f:1" $aspect $core_aspect]
}

# FINAL LAYOUT
load_layout $layout
puts "INFO final figures from $layout"
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![is_physical $master]} {
    lappend cells $inst
  }
}

# THRESHOLD MIX
set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
if {[llength $cells] == 0} {
  error "no standard cells in $layout"
}
figure cells [llength $cells]
figure slvt_cells $slvt
set share [expr {double($slvt) / [llength $cells]}]
check [expr {$share <= $max_slvt_share}] [format "SLVT %d of %d cells, %.1f%%, at most %.0f%%" \
  $slvt [llength $cells] [expr {100 * $share}] [expr {100 * $max_slvt_share}]]

# Across the chip every slice copy counts with the slice's own figures.
if {[info exists ::env(SLICE_FIGURES)]} {
  set channel [open $::env(SLICE_FIGURES)]
  set slice_figures [read $channel]
  close $channel
  if {![dict exists $slice_figures cells] || ![dict exists $slice_figures slvt_cells]} {
    error "$::env(SLICE_FIGURES) holds no cell counts"
  }
  set copies [llength [lsearch -all -exact [lmap macro $macros {[$macro getMaster] getName}] pcl_slice]]
  set chip_cells [expr {[llength $cells] + $copies * [dict get $slice_figures cells]}]
  set chip_slvt [expr {$slvt + $copies * [dict get $slice_figures slvt_cells]}]
  set share [expr {double($chip_slvt) / $chip_cells}]
  figure chip_cells $chip_cells
  figure chip_slvt_cells $chip_slvt
  check [expr {$share <= $max_slvt_share}] [format "SLVT across the chip with %d slices %d of %d cells, %.1f%%" \
    $copies $chip_slvt $chip_cells [expr {100 * $share}]]
  puts [format "INFO placed cells of %s: %d slices of %d and the top's %d, %d in all" $design $copies \
    [dict get $slice_figures cells] [llength $cells] $chip_cells]
}

# RELEASE 1.3 TARGETS
# Hold cells at scan inputs and the top's setup repair buffers are told by the names that repair
# gives them. The spares are told by the level's spare prefix, and about 1% of the logic cells is
# read as half to twice that share. The environment can lower a count limit, to see its check fail.
# The count limits are release 1.3's goals for the 2K part, so the 4K top's counts are reported
# without a limit unless the environment gives one.
proc limit {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set scan_hold_limit [limit SCAN_HOLD_LIMIT [dict get {pcl_slice 100 malinau_pcl 300 malinau_pcl_4k {}} $level]]
set entry_stage_limit [limit ENTRY_STAGE_LIMIT [dict get {pcl_slice 8 malinau_pcl 8 malinau_pcl_4k {}} $level]]
set setup_buffer_limit [limit SETUP_BUFFER_LIMIT [dict get {pcl_slice {} malinau_pcl 5500 malinau_pcl_4k {}} $level]]
proc count_check {ok limit message} {
  if {$limit eq ""} {
    puts "INFO $message, no limit at this level"
  } else {
    check $ok "$message, at most $limit"
  }
}
set spare_share_low 0.005
set spare_share_high 0.02

proc leaf_name {inst} {
  return [lindex [split [string map {\\ ""} [$inst getName]] /] end]
}
proc is_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The repeaters from a net to the first scan input that it reaches through buffers and delay
# cells, or "none". A slice's scan input counts, since the 4K part runs a chain through two slices.
set path_memo [dict create]
proc is_scan_input {iterm} {
  set pin [[$iterm getMTerm] getName]
  return [expr {$pin eq "SI" || ([[[$iterm getInst] getMaster] isBlock] && [regexp {^scan_in\[\d+\]$} $pin])}]
}
proc scan_path {net} {
  if {$net eq "NULL"} {
    return none
  }
  set key [$net getName]
  if {[dict exists $::path_memo $key]} {
    return [dict get $::path_memo $key]
  }
  dict set ::path_memo $key none
  set path none
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_scan_input $iterm]} {
      set path {}
      break
    }
  }
  if {$path eq "none"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        set rest [scan_path [output_net $inst]]
        if {$rest ne "none"} {
          set path [concat [list [$inst getName]] $rest]
          break
        }
      }
    }
  }
  dict set ::path_memo $key $path
  return $path
}

# HOLD CELLS AT SCAN INPUTS
# The delay stages of a hop out of a slice are the hold cells between the slice's scan output and the
# next scan input, of the top or of the chain's second slice. Repair buffers on that hop are no delay
# stages.
proc is_hold_cell {inst} {
  return [regexp {^(scan_)?hold} [leaf_name $inst]]
}
set entry_cells [dict create]
set entry_stages {}
foreach macro $macros {
  if {[lsearch -exact $block_cells [[$macro getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![regexp {^scan_out\[\d+\]$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set path [scan_path [$iterm getNet]]
    if {$path eq "none"} {
      check 0 "[$macro getName] [[$iterm getMTerm] getName] reaches a scan input"
      continue
    }
    set stages 0
    foreach name $path {
      if {[is_hold_cell [$block findInst $name]]} {
        dict set entry_cells $name 1
        incr stages
      }
    }
    lappend entry_stages $stages
  }
}
if {[llength $entry_stages]} {
  set total [tcl::mathop::+ {*}$entry_stages]
  figure entry_delay_stages $total
  count_check [expr {$entry_stage_limit eq "" || $total <= $entry_stage_limit}] $entry_stage_limit \
    [format "%d delay stages on the %d hops out of slices (%s by hop)" $total [llength $entry_stages] \
    [join $entry_stages " "]]
}

set hold_cells 0
set scan_hold_cells 0
foreach inst $cells {
  if {![is_hold_cell $inst]} {
    continue
  }
  incr hold_cells
  if {![dict exists $entry_cells [$inst getName]] && [scan_path [output_net $inst]] ne "none"} {
    incr scan_hold_cells
  }
}
figure scan_hold_cells $scan_hold_cells
count_check [expr {$scan_hold_limit eq "" || $scan_hold_cells <= $scan_hold_limit}] $scan_hold_limit \
  [format "%d of %d hold cells feed scan inputs%s" $scan_hold_cells $hold_cells \
  [expr {[llength $entry_stages] ? " beside the hops out of slices" : ""}]]

# SETUP REPAIR BUFFERS
set setup_buffers 0
foreach inst $cells {
  if {[regexp {^(rebuffer|split)} [leaf_name $inst]]} {
    incr setup_buffers
  }
}
figure setup_repair_buffers $setup_buffers
count_check [expr {$setup_buffer_limit eq "" || $setup_buffers <= $setup_buffer_limit}] $setup_buffer_limit \
  "$setup_buffers setup repair buffers (rebuffer*, split*)"

# SPARE CELLS
# Logic cells are the standard cells less fill, tap and decap cells and less the spares. A spare that
# an ECO used and lists is a logic cell, and a used flop needs a group in reach like any flop. A
# group's centre is the mean of its cells' centres.
source [file join [file dirname [info script]] used_spares.tcl]
set used_spares [read_used_spares]
set missing {}
foreach name $used_spares {
  if {[$block findInst $name] eq "NULL"} {
    lappend missing $name
  }
}
check [expr {[llength $missing] == 0}] "every listed used spare is a cell of $level\
  ([llength $missing] missing[expr {[llength $missing] ? ": [lrange $missing 0 4]" : ""}])"
set groups [dict create]
set spare_cells 0
set used_cells 0
set spare_faults {}
set flops {}
foreach inst $cells {
  set name [$inst getName]
  set box [$inst getBBox]
  set centre [list [$box xCenter] [$box yCenter]]
  set role logic
  if {[string match $spare_prefix* $name]} {
    lassign [spare_role $name [spare_untied_iterms $inst] [expr {$name in $used_spares}]] role reason
    if {$role eq "fault"} {
      lappend spare_faults $reason
      set role spare
    }
  }
  if {$role eq "spare"} {
    incr spare_cells
    set group [lindex [split [string range $name [string length $spare_prefix] end] _] 0]
    dict lappend groups $group $centre
    continue
  }
  if {$role eq "used"} {
    incr used_cells
  }
  if {[regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
    lappend flops $centre
  }
}
figure used_spare_cells $used_cells
check [expr {[llength $spare_faults] == 0}] "spares wholly on their tie cells, or listed as used and reconnected\
  ($used_cells used, [llength $spare_faults] astray[expr {[llength $spare_faults] ? ", first: [lindex $spare_faults 0]" : ""}])"
set logic_cells [expr {[llength $cells] - $spare_cells}]
set share [expr {double($spare_cells) / $logic_cells}]
figure spare_cells $spare_cells
figure spare_groups [dict size $groups]
figure spare_share_pct [format %.2f [expr {100 * $share}]]
check [expr {$share >= $spare_share_low && $share <= $spare_share_high}] [format \
  "%d spare cells in %d groups, %.2f%% of %d logic cells, within %.1f%% to %.1f%%" $spare_cells [dict size $groups] \
  [expr {100 * $share}] $logic_cells [expr {100 * $spare_share_low}] [expr {100 * $spare_share_high}]]

set centres {}
dict for {group members} $groups {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 0]}]
    set y [expr {$y + [lindex $member 1]}]
  }
  lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}
set reach [expr {$spare_reach * $dbu}]
set worst 0.0
set far 0
foreach flop $flops {
  lassign $flop x y
  set nearest ""
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || $nearest > $reach} {
    incr far
  }
  if {$nearest ne "" && $nearest > $worst} {
    set worst $nearest
  }
}
figure spare_worst_um [format %.1f [um $worst]]
check [expr {[llength $centres] > 0 && $far == 0}] [format \
  "%d of %d flops, latches and clock gates beyond %.0f um of a spare group's centre, farthest %.1f um" \
  $far [llength $flops] $spare_reach [um $worst]]

# FINAL UTILIZATION
set core [core_box]
set cell_area 0.0
foreach inst [concat $cells $macros] {
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
}
figure final_utilization_pct [format %.2f [expr {100 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]]
puts [format "INFO final utilization %.1f%%, die %.3f x %.3f um" [lindex $figures end] [um [$die dx]] [um [$die dy]]]

# PORTS
proc edge_of {box outline} {
  set distances [list west [expr {[$box xMin] - [$outline xMin]}] east [expr {[$outline xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$outline yMin]}] north [expr {[$outline yMax] - [$box yMax]}]]
  set side ""
  set nearest 0
  foreach {name distance} $distances {
    if {$side eq "" || $distance < $nearest} {
      set side $name
      set nearest $distance
    }
  }
  return $side
}
proc ports_off_edge {patterns edge} {
  set matched 0
  set off {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    incr matched
    foreach bpin [$bterm getBPins] {
      if {[edge_of [$bpin getBBox] $::die] ne $edge} {
        lappend off $name
      }
    }
  }
  if {$matched == 0} {
    error "no port matches $patterns"
  }
  return [list $matched [lsort -unique $off]]
}

if {$level eq "pcl_slice"} {
  lassign [ports_off_edge * south] count off
  check [expr {[llength $off] == 0}] "$count signal ports on the south edge ([llength $off] off: [lrange $off 0 4])"
} else {
  # The 4K part's settings name the west and east ports, since clk enters there with the keys.
  set west [expr {[info exists west_ports] ? $west_ports : $key_ports}]
  set east [expr {[info exists east_ports] ? $east_ports : $match_ports}]
  foreach {patterns edge label} [list $west west "keys[expr {"clk" in $west ? " and clock" : ""}]" $east east matches \
      $south_ports south "[expr {"clk" in $south_ports ? "clock, " : "APB clock, "}]reset, APB and test"] {
    lassign [ports_off_edge $patterns $edge] count off
    check [expr {[llength $off] == 0}] "$count $label ports on the $edge edge ([llength $off] off: [lrange $off 0 4])"
  }
}

# SLICES IN THE TOP
# The spine is the widest gap between two rows of slices. Every other gap between rows is a channel.
if {$level ne "pcl_slice"} {
  set slices {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "pcl_slice"} {
      lappend slices $macro
    }
  }
  set slice_count [expr {[info exists slice_rows] ? [llength [concat {*}$slice_rows]] / 2 : 4}]
  check [expr {[llength $slices] == $slice_count}] "[llength $slices] slices placed, $slice_count in the settings"
  set rows [dict create]
  foreach slice $slices {
    dict lappend rows [[$slice getBBox] yMin] $slice
  }
  dict for {row members} $rows {
    set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
    for {set index 1} {$index < [llength $members]} {incr index} {
      set west [[lindex $members [expr {$index - 1}]] getBBox]
      set east [[lindex $members $index] getBBox]
      set width [um [expr {[$east xMin] - [$west xMax]}]]
      figure channel_um_[um $row] [format %.3f $width]
      check [expr {$width > 0 && $width <= $max_channel}] [format "channel %.3f um between %s and %s, at most %.0f" \
        $width [[lindex $members [expr {$index - 1}]] getName] [[lindex $members $index] getName] $max_channel]
    }
  }
  set ys [lsort -integer [dict keys $rows]]
  set gaps {}
  for {set index 1} {$index < [llength $ys]} {incr index} {
    set low [[[lindex [dict get $rows [lindex $ys [expr {$index - 1}]]] 0] getBBox] yMax]
    set high [[[lindex [dict get $rows [lindex $ys $index]] 0] getBBox] yMin]
    lappend gaps [list [expr {$high - $low}] $low $high]
  }
  set gaps [lsort -integer -decreasing -index 0 $gaps]
  lassign [lindex $gaps 0] spine spine_low spine_high
  foreach gap [lrange $gaps 1 end] {
    lassign $gap width low
    set width [um $width]
    figure row_channel_um_[um $low] [format %.3f $width]
    check [expr {$width > 0 && $width <= $max_channel}] [format "channel %.3f um between rows of slices at y %.3f um,\
      at most %.0f" $width [um $low] $max_channel]
  }

  # Every signal pin of a slice copy must lie on the copy's edge that faces the spine.
  foreach slice $slices {
    set box [$slice getBBox]
    set toward [expr {[$box yMin] >= $spine_high ? "south" : "north"}]
    set off {}
    foreach iterm [$slice getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      if {[edge_of [$iterm getBBox] $box] ne $toward} {
        lappend off [[$iterm getMTerm] getName]
      }
    }
    check [expr {[llength $off] == 0}] "[$slice getName] ([$slice getOrient]) has its ports on its $toward edge,\
      toward the spine ([llength $off] off: [lrange $off 0 4])"
  }
}

# ROUTING LAYERS
# The highest layer is judged by the sign-off routing check. Wire length by layer is listed here
# beside the bands below.
set lengths [dict create]
set band_wires {}
set m6 [$tech findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) + \
      max([$shape getDX], [$shape getDY])}]
    if {$layer ne "M6"} {
      continue
    }
    foreach band $bands {
      lassign $band x1 y1 x2 y2
      if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
        lappend band_wires [$net getName]
        break
      }
    }
  }
}
check [expr {[dict size $lengths] > 0}] "$layout holds routed signal wires"
set used {}
foreach layer [lsort -dictionary [dict keys $lengths]] {
  lappend used [format "%s %.0f" $layer [um [dict get $lengths $layer]]]
  figure wire_um_$layer [format %.0f [um [dict get $lengths $layer]]]
}
puts "INFO signal wire by layer, um: [join $used {, }]"

# M6 BANDS
if {$level eq "pcl_slice"} {
  set grid [$block findTrackGrid $m6]
  set tracks [expr {[$m6 getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set held 0
  foreach track $tracks {
    foreach band $bands {
      lassign $band x1 y1 x2 y2
      if {[$m6 getDirection] eq "HORIZONTAL" ? ($track > $y1 && $track < $y2) : ($track > $x1 && $track < $x2)} {
        incr held
        break
      }
    }
  }
  set share [expr {double($held) / [llength $tracks]}]
  figure m6_band_share_pct [format %.1f [expr {100 * $share}]]
  check [expr {[llength $bands] > 0 && abs($share - $m6_band_share) <= 0.02}] \
    [format "M6 bands hold %d of %d M6 tracks, %.1f%%, in %d bands" $held [llength $tracks] [expr {100 * $share}] \
    [llength $bands]]
  set band_wires [lsort -unique $band_wires]
  check [expr {[llength $band_wires] == 0}] "no signal wire of the slice in an M6 band\
    ([llength $band_wires] nets: [lrange $band_wires 0 4])"

  # The abstract keeps the bands open: no M6 obstruction of it may cover a band.
  set abstract [expr {[info exists ::env(ABSTRACT)] ? $::env(ABSTRACT) : "$build_dir/final/views/pcl_slice.lef"}]
  set channel [open $abstract]
  set text [read $channel]
  close $channel
  if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> obstructions]} {
    error "$abstract holds no obstruction section"
  }
  if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
    error "$abstract holds no size"
  }
  check [expr {round($width * $dbu) == [$die dx] && round($height * $dbu) == [$die dy]}] \
    [format "abstract of %.3f x %.3f um matches the layout's die" $width $height]
  set layer ""
  set covered 0
  set rects 0
  foreach line [split $obstructions \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      continue
    }
    if {$layer ne "M6" || ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      continue
    }
    incr rects
    foreach band $bands {
      lassign $band band_x1 band_y1 band_x2 band_y2
      if {round($y1 * $dbu) < $band_y2 && round($y2 * $dbu) > $band_y1} {
        incr covered
        break
      }
    }
  }
  check [expr {$rects > 0 && $covered == 0}] "abstract $abstract leaves the bands open on M6\
    ($rects obstructions, $covered over a band)"
}

if {$figures_file ne ""} {
  set channel [open $figures_file w]
  foreach {name value} $figures {
    puts $channel "$name $value"
  }
  close $channel
}
puts "$failures failures"
exit [expr {$failures > 0}]
