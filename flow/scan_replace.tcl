source $::env(FLOW_DIR)/platform.tcl

read_db $build_dir/pdn/pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en has no net"
}

# FLOP SWAP
# The kit's scan flops have no asynchronous reset and only a QN output. Every DFFHQN therefore
# becomes the SDFH of the same drive, whose QN is the same function of D while SE is low.
proc is_synchroniser {name} {
  foreach pattern $::synchroniser_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[is_synchroniser $name]} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_(R|L|SL))$} $master_name -> drive suffix]} {
    error "flop $name ($master_name) has no scan twin and is no synchroniser"
  }
  set twin [$db findMaster SDFH${drive}${suffix}]
  set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
global_connect

puts "scan swap: $swapped flops replaced, [llength $kept] synchroniser flops kept"
foreach name $kept {
  puts "  kept $name"
}

file mkdir $build_dir/scan
write_db $build_dir/scan/scan.odb
write_def $build_dir/scan/scan.def
