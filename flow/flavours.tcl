# THRESHOLD FLAVOURS BY SLACK
# Cells keep RVT where they have slack. A cell on a path that misses the setup margin moves one
# flavour faster (RVT to LVT, then LVT to SLVT), flops included, and a cell whose every pin keeps
# the recovery margin moves one flavour slower. The flavours of a cell share its footprint and
# pins, so no cell moves and no wire changes. SLVT stays within the level's share.

proc flavour_of {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> base flavour]} {
    return [list $base $flavour]
  }
  return ""
}

proc flavour_master {base flavour} {
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Cells whose flavour the policy leaves alone: the clock network (which the tree and the clock ECO
# set), kept cells, spares and their ties, and physical cells.
proc flavour_fixed {inst} {
  if {[$inst isDoNotTouch]} {
    return 1
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 1
  }
  set name [$master getName]
  if {[regexp {^(TAP|FILL|DECAP|TIE|ICG)} $name]} {
    return 1
  }
  if {[string match $::spare_prefix* [lindex [split [$inst getName] /] end]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

proc flavour_counts {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set parts [flavour_of [[$inst getMaster] getName]]
    if {$parts eq "" || [regexp {^(TAP|FILL|DECAP)} [lindex $parts 0]]} {
      continue
    }
    incr cells
    if {[lindex $parts 1] eq "SL"} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

proc slvt_share {} {
  lassign [flavour_counts] cells slvt
  return [expr {$cells ? double($slvt) / $cells : 0.0}]
}

# Worst setup slack over a cell's pins, in ps.
proc cell_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ![string match *INF $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc cell_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && ![string match *INF $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# Each round takes every cell on the worst path into each endpoint short of the margin one flavour
# faster, RVT cells first: a path's LVT cells go to SLVT only in a round where it has no RVT cell left.
proc speed_up_paths {margin rounds slvt_cap} {
  set block [ord::get_db_block]
  set changed 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set picks [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [flavour_fixed $inst]} {
          continue
        }
        set parts [flavour_of [[$inst getMaster] getName]]
        if {$parts ne ""} {
          lappend cells [list $inst {*}$parts]
        }
      }
      set step [expr {[lsearch -index 2 $cells R] >= 0 ? "R" : "L"}]
      foreach cell $cells {
        lassign $cell inst base flavour
        if {$flavour eq $step} {
          dict set picks [$inst getName] [list $inst $base [expr {$step eq "R" ? "L" : "SL"}]]
        }
      }
    }
    set count 0
    lassign [flavour_counts] cells slvt
    dict for {name pick} $picks {
      lassign $pick inst base faster
      if {$faster eq "SL" && $slvt + 1 > $slvt_cap * $cells} {
        continue
      }
      set master [flavour_master $base $faster]
      if {$master ne ""} {
        $inst swapMaster $master
        incr count
        if {$faster eq "SL"} {
          incr slvt
        }
      }
    }
    incr changed $count
    puts [format "flavours round %d: %d cells faster, worst setup %.1f ps, SLVT %.1f%%" $round $count \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {100 * [slvt_share]}]]
    if {!$count} {
      break
    }
  }
  return $changed
}

# Cells with the recovery margin at every pin move one flavour slower, SLVT before LVT, and a move
# that leaves the cell short of the margin, or its output slew over the aim, is taken back.
proc recover_flavours {margin max_slew} {
  set block [ord::get_db_block]
  set slowed 0
  set kept 0
  set moved [dict create]
  foreach from {SL L} to {L R} {
    foreach inst [$block getInsts] {
      if {[flavour_fixed $inst] || [dict exists $moved [$inst getName]]} {
        continue
      }
      set parts [flavour_of [[$inst getMaster] getName]]
      if {$parts eq "" || [lindex $parts 1] ne $from} {
        continue
      }
      # A cell with no timed pin, such as a test enable's buffer under case analysis, keeps its
      # flavour: its slew was repaired with the case lifted, which this session does not see.
      set slack [cell_slack $inst]
      if {$slack < 2 * $margin || $slack >= 1e9} {
        continue
      }
      set master [flavour_master [lindex $parts 0] $to]
      if {$master eq ""} {
        continue
      }
      set old [$inst getMaster]
      $inst swapMaster $master
      if {[cell_slack $inst] < $margin || [cell_slew $inst] > $max_slew} {
        $inst swapMaster $old
        incr kept
      } else {
        dict set moved [$inst getName] 1
        incr slowed
      }
    }
  }
  puts [format "flavours recovered: %d cells slower, %d taken back, worst setup %.1f ps, SLVT %.1f%%" $slowed $kept \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {100 * [slvt_share]}]]
  return $slowed
}
