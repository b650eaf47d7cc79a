# OPTIONS
array set option {-resets {} -blackbox {} -stages {} -threads 4}
array set option $argv
foreach word {-top -out -sdc -files} {
  if {![info exists option($word)]} {
    error "synth.tcl: $word is missing; give -top -out -sdc -files and optionally -resets -blackbox -stages -threads"
  }
}
set out $option(-out)
file mkdir $out
set_thread_count $option(-threads)

# LIBRARIES
source [file join [file dirname [info script]] libraries.tcl]
foreach file $liberty_files {
  read_liberty $file
}
read_lef -tech $tech_lef
read_lef -library $lef_files

# CELLS
# Fractional-drive cells are barred as in the platform, for pin access.
# Flops map to DFFHQN, whose scan twin SDFH the scan step swaps in. DFFHQx4 has no twin, and
# falling-edge flops, latches and scan flops are not wanted here. Clock gates are not inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF*}

# DESIGN
if {$option(-blackbox) ne ""} {
  read_rtl -top $option(-top) -blackbox $option(-blackbox) {*}$option(-files)
} else {
  read_rtl -top $option(-top) {*}$option(-files)
}

if {$option(-resets) ne ""} {
  set_reset_inputs $option(-resets)
}

# Registers keep their names and polarity, so that the netlist pairs with the RTL register by register.
# Choices whose arms agree are built so that a four-state simulation of the netlist knows what the RTL knows.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms
set_keep_hierarchy -all -min_size 200 -across

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $option(-sdc)
# Synthesis takes 5% more late derate than layout, to leave the placer some room.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay
set_timing_derate -late 1.15 -cell_delay [get_lib_cells */fakeram*]
# Clock gates stay as instantiated, the always-enabled ones too.
set_dont_touch [get_cells -hierarchical *u_icg]

# BUILD
if {$option(-stages) ne ""} {
  synthesize -stages $option(-stages)
} else {
  synthesize
}

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_checks.txt

# CELLS BY KIND AND THRESHOLD
array set kind_count {}
array set vt_count {R 0 L 0 SL 0}
array set vt_area {R 0.0 L 0.0 SL 0.0}
set standard_cells 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    incr kind_count(macro_or_block)
    continue
  }
  incr standard_cells
  incr vt_count($vt)
  set vt_area($vt) [expr {$vt_area($vt) + [get_property $cell area]}]
  switch -glob $base {
    DFF* { incr kind_count(flop) }
    ICG* { incr kind_count(clock_gate) }
    BUF* - HB* { incr kind_count(buffer) }
    INV* { incr kind_count(inverter) }
    TIE* { incr kind_count(tie) }
    default { incr kind_count(logic) }
  }
}
set summary [open $out/synth_vt.txt w]
puts $summary "standard_cells $standard_cells"
foreach name [lsort [array names kind_count]] {
  puts $summary "$name $kind_count($name)"
}
foreach vt {R L SL} {
  set share [expr {$standard_cells ? 100.0 * $vt_count($vt) / $standard_cells : 0.0}]
  puts $summary [format "vt_%s %d cells %.1f%% area %.1f" $vt $vt_count($vt) $share $vt_area($vt)]
}
close $summary

write_netlist $out/synth.v
