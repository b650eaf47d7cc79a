# OPTIONS
array set option {-scan 0 -clocks clk -constants {} -wall 1800 -threads 4}
array set option $argv
foreach word {-top -golden -netlist -boxes -work} {
  if {![info exists option($word)]} {
    error "equiv_netlists.tcl: $word is missing; give -top -golden -netlist -boxes -work and optionally -scan -clocks\
      -constants -wall -threads"
  }
}
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] equiv_copy.tcl]

# FOLDERS
# The checker refuses paths through links and inputs beside its job, so the job lies in the real folder
# and its inputs one folder below.
file mkdir $option(-work)
set work [file normalize $option(-work)]
while {[file type $work] eq "link"} {
  set work [file normalize [file join [file dirname $work] [file readlink $work]]]
}
set inputs $work/in
file delete -force $inputs
file mkdir $inputs

# NETLISTS
copy_netlist $option(-golden) $inputs/golden.v $option(-top) $option(-scan) $lef_files
copy_netlist $option(-netlist) $inputs/netlist.v $option(-top) $option(-scan) $lef_files
file copy $option(-boxes) $inputs/boxes.v

# JOB
# Register by register from the first frame. Layout copies a clock gate by location, and each copy is
# paired with the golden's gate.
array set constant $option(-constants)
if {$option(-scan)} {
  set constant(scan_en) 0
}
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/golden.v', 'in/boxes.v'\]"
puts $job "  - \['in/netlist.v', 'in/boxes.v'\]"
puts $job "verilog_design1_top: '$option(-top)'"
puts $job "verilog_design2_top: '$option(-top)'"
puts $job "liberty_files: \[[join [lmap file $liberty_files {string cat ' $file '}] {, }]\]"
puts $job "mode: strict"
puts $job "registers: paired"
puts $job "cloned_gates: allow"
puts $job "coarse_cells: false"
puts $job "clock: \[[join $option(-clocks) {, }]\]"
if {[llength $option(-clocks)] > 1} {
  puts $job "control_rule: off"
}
if {[array size constant] > 0} {
  puts $job "constants: {[join [lmap name [lsort [array names constant]] {string cat $name ": " $constant($name)}] {, }]}"
}
puts $job "threads: $option(-threads)"
puts $job "budget_wall_s: $option(-wall)"
puts $job "report_json: result.json"
puts $job "log_file: equiv.log"
close $job
puts $work
