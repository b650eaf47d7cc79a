source $::env(FLOW_DIR)/platform.tcl
source $flow_dir/$::env(LEVEL)_closure.tcl

read_db $::env(ECO_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(ECO_DIR)

# Names of the plan are the netlist's, without escapes.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc find_object {kind name} {
  global block
  foreach form [list $name [escaped $name]] {
    set object [$block find$kind $form]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}
proc find_inst {name} {
  set inst [find_object Inst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}
proc find_net {name} {
  return [find_object Net $name]
}

# PLAN
set connections {}
set touched {}
set used {}
set channel [open $::env(ECO_PLAN)]
while {[gets $channel line] >= 0} {
  set words [split $line " "]
  switch [lindex $words 0] {
    connect { lappend connections [lrange $words 1 3] }
    touched { lappend touched [lindex $words 1] }
    used { lappend used [lindex $words 1] }
    default { error "eco plan: unread line '$line'" }
  }
}
close $channel

# CONNECTIONS
# New nets take the plan's names. Each pin leaves its old net, a tie net of a spare group or the
# net that the ECO moves it off. The spares and their tie nets are kept from repairs, and keep that
# once the edit is made.
set kept {}
foreach connection $connections {
  lassign $connection inst_name pin_name net_name
  foreach object [list [find_inst $inst_name] [[[find_inst $inst_name] findITerm $pin_name] getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
}
foreach connection $connections {
  lassign $connection inst_name pin_name net_name
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin_name"
  }
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "eco: net $net_name is not in the layout"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  puts "eco: $inst_name/$pin_name from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

foreach object $kept {
  $object setDoNotTouch 1
}

# WIRES OF THE TOUCHED NETS
set channel [open $out/touched_nets.txt w]
foreach name $touched {
  set net [find_net $name]
  if {$net eq "NULL"} {
    error "eco: touched net $name is not in the layout"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $channel [$net getName]
}
close $channel
set channel [open $out/used_spares.txt w]
puts $channel [join $used "\n"]
close $channel
puts "eco: [llength $connections] connections, [llength $touched] nets to route, [llength $used] spare cells used"

write_db $out/edit.odb
write_def $out/edit.def
