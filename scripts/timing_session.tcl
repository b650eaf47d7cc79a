set level $::env(LEVEL)
set ::env(FLOW_DIR) [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set ::env(BUILD_ROOT) [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set ::env(BUILD_DIR) $::env(BUILD_ROOT)/$level
source $::env(FLOW_DIR)/platform.tcl

set mode $::env(MODE)
set layout $::env(LAYOUT)
set parasitics $::env(SPEF)
set sdc $::env(SDC)
foreach file [list $layout $parasitics $sdc] {
  if {![file readable $file]} {
    error "can't read $file"
  }
}

# ROUTED LAYOUT
if {[string match *.def $layout]} {
  read_def $layout
} elseif {[string match *.v $layout]} {
  read_verilog $layout
  link_design $level
} else {
  read_db $layout
}
set ::clock_tree_built 1
read_sdc $sdc
read_spef $parasitics
set_propagated_clock [all_clocks]
puts "INFO $level $mode $corner: $layout, $parasitics, $sdc"

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}
