# USED SPARES
# An ECO that reconnects spare cells lists them in a file, one instance name a line, which the
# environment names in USED_SPARES. A listed spare counts as logic: a listed flop is a register and a
# chain flop. Every other spare must keep each input but its clock on its own group's tie cell, so a
# spare is exempt by its connections, and its name alone exempts nothing.
proc read_used_spares {} {
  if {![info exists ::env(USED_SPARES)] || $::env(USED_SPARES) eq ""} {
    return {}
  }
  set file $::env(USED_SPARES)
  if {![file readable $file]} {
    error "can't read the used spare list $file"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set names {}
  foreach line $lines {
    if {![regexp "^${::spare_prefix}\[A-Za-z0-9_\]+\$" $line]} {
      error "$file: '$line' is no spare instance name"
    }
    if {$line in $names} {
      error "$file lists $line twice"
    }
    lappend names $line
  }
  puts "INFO [llength $names] used spares listed in $file[expr {[llength $names] ? ": [join $names { }]" : ""}]"
  return $names
}

# The group's tie cell of a spare, by the names that the spare stage gives.
proc spare_tie_name {name} {
  return [regsub {_[^_/]+$} $name _tie]
}

# Inputs of a spare cell, its clock excepted, that its group's tie cell does not drive. One reads
# the database, the other the timing graph, for sessions that link a netlist alone.
proc spare_untied_iterms {inst} {
  set tie [spare_tie_name [$inst getName]]
  set untied {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || $pin eq "CLK"} {
      continue
    }
    set tied 0
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[$other getInst] getName] eq $tie} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend untied $pin
    }
  }
  return $untied
}

proc spare_untied_pins {cell} {
  set tie [spare_tie_name [get_full_name $cell]]
  set untied {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {$name eq "CLK"} {
      continue
    }
    set tied 0
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[get_full_name [get_cells -of_objects $driver]] eq $tie} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend untied $name
    }
  }
  return $untied
}

# The role of a spare cell: "spare" while it is wholly tied and unlisted, "used" when it is listed and
# reconnected, and otherwise "fault" with the reason.
proc spare_role {name untied listed} {
  if {$listed && [llength $untied] == 0} {
    return [list fault "$name is listed as used, but every input is on its tie cell"]
  }
  if {$listed} {
    return [list used ""]
  }
  if {[llength $untied]} {
    return [list fault "$name is not listed as used, but its [join $untied {, }] [expr {[llength $untied] == 1 ? "is" : "are"}]\
      off its tie cell"]
  }
  return [list spare ""]
}
