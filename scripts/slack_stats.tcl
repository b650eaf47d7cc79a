# ARGUMENTS
# The reference table of pin_slack.tcl (sign-off's), its margin in ps, then label=table for each stage.
lassign $argv reference margin
set stages [lrange $argv 2 end]

proc read_table {file} {
  if {![file readable $file]} {
    error "can't read $file"
  }
  set rows [dict create]
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] pin slack cells buffers
    if {$slack < 1e6} {
      dict set rows $pin [list $slack $cells $buffers]
    }
  }
  close $channel
  return $rows
}

proc figures {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {!$count} {
    return [format "%6d" 0]
  }
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  set p5 [lindex $sorted [expr {int(0.05 * ($count - 1))}]]
  set median [lindex $sorted [expr {int(0.5 * ($count - 1))}]]
  set p95 [lindex $sorted [expr {int(0.95 * ($count - 1))}]]
  return [format "%6d %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f" $count [lindex $sorted 0] $p5 $median \
    [expr {$sum / $count}] $p95 [lindex $sorted end]]
}

set reference_rows [read_table $reference]
puts "reference table $reference, margin $margin ps"

# SLACK AT THE REFERENCE'S PINS
# Padded pins have at least one hold cell in front of them.
puts "\nslack above the margin, ps: pins, lowest, 5%, median, mean, 95%, highest"
foreach {label test} {all 1 padded {$cells > 0} unpadded {$cells == 0}} {
  set values {}
  dict for {pin row} $reference_rows {
    lassign $row slack cells
    if $test {
      lappend values [expr {$slack - $margin}]
    }
  }
  puts [format "  %-9s %s" $label [figures $values]]
}
puts "\npadded pins by slack above the margin, ps: bin, pins, hold cells"
set edges {0 5 10 15 20 25 30 40 60 100 1e9}
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  set pins 0
  set cells_total 0
  dict for {pin row} $reference_rows {
    lassign $row slack cells
    set above [expr {$slack - $margin}]
    if {$cells > 0 && $above >= $low && $above < $high} {
      incr pins
      incr cells_total $cells
    }
  }
  puts [format "  %5s to %-5s %6d %6d" $low [expr {$high > 1e6 ? "" : $high}] $pins $cells_total]
}

# STAGES AGAINST THE REFERENCE
# The difference is the stage's slack less the reference's, so a positive figure is the stage's
# optimism. Pins whose buffers in front changed after the stage are counted apart, since the
# difference there holds the cells added later. Near pins are those on the same path within 50 ps
# of the margin at the reference, which a repair's margin is about.
puts "\nstage slack less reference slack, ps: pins, lowest, 5%, median, mean, 95%, highest"
foreach entry $stages {
  lassign [split $entry =] label file
  set table [read_table $file]
  set same {}
  set near {}
  set changed {}
  dict for {pin row} $table {
    if {![dict exists $reference_rows $pin]} {
      continue
    }
    lassign $row slack cells buffers
    lassign [dict get $reference_rows $pin] reference_slack reference_cells reference_buffers
    set difference [expr {$slack - $reference_slack}]
    if {$cells == $reference_cells && $buffers == $reference_buffers} {
      lappend same $difference
      if {$reference_slack - $margin < 50} {
        lappend near $difference
      }
    } else {
      lappend changed $difference
    }
  }
  puts [format "  %-12s same path    %s" $label [figures $same]]
  puts [format "  %-12s near         %s" $label [figures $near]]
  puts [format "  %-12s changed path %s" $label [figures $changed]]
}
