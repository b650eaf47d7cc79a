# STITCHING RECORDS
proc read_record {file} {
  set handle [open $file]
  set chains {}
  set chain -1
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) domain (\S+) elements (\d+)$} $line -> chain domain count]} {
      dict set chains $chain [dict create count $count elements {}]
    } elseif {[regexp {^\s+(\S+)(?: (scan_in\[\d+\]))?$} $line -> name block_pin] && $chain >= 0} {
      dict with chains $chain {
        lappend elements [list $name $block_pin]
      }
    } else {
      error "$file: unexpected line '$line'"
    }
  }
  close $handle
  if {[dict size $chains] == 0} {
    error "$file: no chains"
  }
  dict for {chain entry} $chains {
    if {[llength [dict get $entry elements]] != [dict get $entry count]} {
      error "$file: chain $chain lists [llength [dict get $entry elements]] of [dict get $entry count] elements"
    }
  }
  return $chains
}

lassign $argv record block_record
set chains [read_record $record]
set block_chains {}
if {$block_record ne ""} {
  set block_chains [read_record $block_record]
}

# LENGTHS AS PLUSARGS
# A block's chain in a top's chain counts with every flop of it.
set expected 0
dict for {chain entry} $chains {
  if {$chain != $expected} {
    error "$record: chain $chain follows chain [expr {$expected - 1}]"
  }
  set length 0
  foreach element [dict get $entry elements] {
    lassign $element name block_pin
    if {$block_pin eq ""} {
      incr length
      continue
    }
    regexp {\[(\d+)\]} $block_pin -> block_chain
    if {![dict exists $block_chains $block_chain]} {
      error "$record: $name $block_pin has no chain in the block's record"
    }
    set block_length 0
    foreach block_element [dict get $block_chains $block_chain elements] {
      if {[lindex $block_element 1] ne ""} {
        error "$block_record: a block's chain holds another block"
      }
      incr block_length
    }
    incr length $block_length
  }
  puts "+length$chain=$length"
  incr expected
}
