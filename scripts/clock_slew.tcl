source [file join [file dirname [info script]] timing_session.tcl]
set table [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : ""}]

# SDC LIMIT
# The mode's SDC and the files that it sources are searched for a slew limit on clock paths.
proc sdc_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {line name} [regexp -all -inline -line {^\s*source\s+.*?([A-Za-z0-9_./-]+\.sdc)\]?\s*$} $text] {
    set path [file join [file dirname $file] [file tail $name]]
    if {![file readable $path]} {
      error "$file sources $name, which can't be read"
    }
    append text \n [sdc_text $path]
  }
  return $text
}
set sdc_limit ""
foreach line [split [sdc_text $sdc] \n] {
  if {![regexp {^\s*set_max_transition\s} $line] || ![regexp -- {-clock_path} $line]} {
    continue
  }
  set words [regsub -all -- {-clock_path|-data_path|-rise|-fall} $line ""]
  if {![regexp {^\s*set_max_transition\s+([0-9.]+)\s} $words -> value]} {
    error "can't read the limit in '$line'"
  }
  set sdc_limit [expr {$sdc_limit eq "" ? $value : min($sdc_limit, $value)}]
}
if {[info exists ::env(MAX_CLOCK_SLEW)]} {
  set sdc_limit $::env(MAX_CLOCK_SLEW)
  puts "INFO clock slew limit $sdc_limit ps given on the command line"
}

# LIBERTY LIMIT
proc liberty_limit {cell pin} {
  set file [get_property [lindex [get_lib_cells */$cell] 0] filename]
  if {![info exists ::liberty_text($file)]} {
    set channel [open $file rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $file]} {
      set data [zlib gunzip $data]
    }
    set ::liberty_text($file) $data
  }
  set text $::liberty_text($file)
  if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
    error "no time unit in $file"
  }
  regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> limit
  if {![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text at]} {
    error "no cell $cell in $file"
  }
  set text [string range $text [lindex $at 0] [expr {[lindex $at 0] + 200000}]]
  if {[regexp "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)\\s*\{(\[^\}\]*)" $text -> body]} {
    regexp {max_transition\s*:\s*([0-9.]+)} $body -> limit
  }
  if {![info exists limit]} {
    error "no slew limit for $cell/$pin in $file"
  }
  if {$unit eq "ns"} {
    set limit [expr {$limit * 1000.0}]
  }
  return $limit
}

# CLOCK PINS
# Every input pin that a clock reaches, from the tree's buffers and gates to the register and
# bank clock pins, is read at the late slew of both edges.
set worst [dict create]
set count [dict create]
set over {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![llength [get_property $pin clocks]]} {
      continue
    }
    if {[lsearch -exact $sram_cells $cell] >= 0 || [lsearch -exact $block_cells $cell] >= 0} {
      set kind macro
    } elseif {[string match ICG* $cell]} {
      set kind gate
    } elseif {[get_property $pin is_register_clock]} {
      set kind register
    } else {
      set kind tree
    }
    set slew [get_property $pin slew_max]
    dict incr count $kind
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew [get_full_name $pin] $cell [get_property $pin lib_pin_name]]
    }
    if {$sdc_limit ne "" && $slew > $sdc_limit} {
      lappend over [format "%s %.1f" [get_full_name $pin] $slew]
    }
  }
}
if {[dict size $worst] == 0} {
  error "no pin carries a clock"
}

set failures 0
set rows {}
foreach kind {tree gate register macro} {
  if {![dict exists $worst $kind]} {
    continue
  }
  lassign [dict get $worst $kind] slew pin cell lib_pin
  set liberty_max [liberty_limit $cell $lib_pin]
  if {$sdc_limit eq ""} {
    set limit "none"
    set verdict "-"
  } else {
    set limit $sdc_limit
    set verdict [expr {$slew <= $sdc_limit ? "PASS" : "FAIL"}]
  }
  lappend rows [format "%-12s %-5s %-3s %-8s %6d %7.1f %7s %7.1f  %-4s %s" $level $mode $corner $kind \
    [dict get $count $kind] $slew $limit $liberty_max $verdict $pin]
}
if {$sdc_limit eq ""} {
  puts "INFO no SDC sets a slew limit on clock paths (set_max_transition -clock_path); the worst slews are\
    listed against Liberty's max_transition, which the sign-off electrical check judges"
} else {
  set failures [llength $over]
  foreach line [lrange $over 0 19] {
    puts "FAIL clock slew $line ps over $sdc_limit ps"
  }
}

set header [format "%-12s %-5s %-3s %-8s %6s %7s %7s %7s  %-4s %s" level mode cor kind pins worst sdc liberty verdict pin]
puts $header
foreach row $rows {
  puts $row
}
if {$table ne ""} {
  set fresh [expr {![file exists $table]}]
  set channel [open $table a]
  if {$fresh} {
    puts $channel $header
  }
  foreach row $rows {
    puts $channel $row
  }
  close $channel
}
puts "$failures failures"
exit [expr {$failures > 0}]
