# NETLIST COPIES
# The checker reads a copy of each netlist. With scan stitched, scan_out is taken off the top's ports and
# kept as a wire. Fill and tap cells have supply pins alone and no Liberty view, so they are left out.
proc physical_cells {lef_files} {
  set physical {}
  foreach file $lef_files {
    set source [open $file]
    set master ""
    set pin ""
    foreach line [split [read $source] "\n"] {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO {
          set master [lindex $words 1]
          set signals 0
        }
        PIN {
          set pin [lindex $words 1]
          set use SIGNAL
        }
        USE {
          if {$pin ne ""} {
            set use [lindex $words 1]
          }
        }
        END {
          if {$pin ne "" && [lindex $words 1] eq $pin} {
            if {$use ni {POWER GROUND}} {
              incr signals
            }
            set pin ""
          } elseif {$master ne "" && [lindex $words 1] eq $master} {
            if {$signals == 0} {
              lappend physical $master
            }
            set master ""
          }
        }
      }
    }
    close $source
  }
  return $physical
}

proc copy_netlist {netlist copy top scan lef_files} {
  set source [open $netlist]
  set text [read $source]
  close $source

  if {$scan} {
    if {![regexp -indices "module\\s+$top\\s*\\(\[^;\]*;" $text header]} {
      error "$netlist holds no module $top"
    }
    lassign $header module_start
    set module_end [string first endmodule $text $module_start]
    set module [string range $text $module_start $module_end]
    regsub {,\s*scan_out\M} $module {} module
    regsub {\(\s*scan_out\s*,} $module {(} module
    regsub {output\s+(\[[0-9]+:[0-9]+\]\s+)?scan_out\s*;} $module {wire \1scan_out;} module
    set text [string replace $text $module_start $module_end $module]
  }

  set removed 0
  set physical [physical_cells $lef_files]
  if {[llength $physical] > 0} {
    set removed [regsub -all -line "^\\s*(?:[join $physical |])\\s+\\S+\\s*\\(\\s*\\)\\s*;\\n?" $text {} text]
  }

  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  puts "netlist: [file tail $netlist], $removed fill and tap cells left out"
}
