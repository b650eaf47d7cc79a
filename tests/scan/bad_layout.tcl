set level $::env(LEVEL)
set ::env(FLOW_DIR) [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set ::env(BUILD_ROOT) [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set ::env(BUILD_DIR) $::env(BUILD_ROOT)/$level
source $::env(FLOW_DIR)/platform.tcl
read_def $::env(LAYOUT)
set block [ord::get_db_block]
set fault $::env(FAULT)

proc spares_matching {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $::spare_prefix$pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# FAULTS
# scan_input: the middle flop of chain 0 in the stitching record loses its scan input.
# spare_name: the first spare flop loses the spare prefix from its name.
# spare_tie: the first spare flop's scan enable is taken off its tie net.
# spare_groups: every spare group but the first is removed.
switch $fault {
  scan_input {
    set channel [open $::env(RECORD)]
    set flops {}
    foreach line [lrange [split [read $channel] "\n"] 1 end] {
      if {[string match chain* $line]} {
        break
      }
      if {[llength $line] == 1} {
        lappend flops [string trim $line]
      }
    }
    close $channel
    set inst [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
    [$inst findITerm SI] disconnect
    puts "bad layout: [$inst getName] SI disconnected"
  }
  spare_name {
    foreach inst [spares_matching *] {
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        set name [$inst getName]
        $inst rename [string range $name [string length $spare_prefix] end]
        puts "bad layout: $name renamed [$inst getName]"
        break
      }
    }
  }
  spare_tie {
    foreach inst [spares_matching *] {
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        [$inst findITerm SE] disconnect
        puts "bad layout: [$inst getName] SE taken off its tie net"
        break
      }
    }
  }
  spare_groups {
    set first [lindex [spares_matching *] 0]
    set kept [lindex [split [string range [$first getName] [string length $spare_prefix] end] _] 0]
    set removed 0
    foreach inst [spares_matching *] {
      if {![string match $spare_prefix${kept}_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "bad layout: $removed spare cells removed, group $kept kept"
  }
  default {
    error "unknown fault $fault"
  }
}

write_def $::env(OUT).def
write_verilog $::env(OUT).v
