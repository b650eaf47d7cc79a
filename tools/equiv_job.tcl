# OPTIONS
array set option {-synth gatesyn -scan 0 -clocks clk -blackboxes {} -constants {} -wall 3600 -threads 4}
array set option $argv
foreach word {-top -netlist -stages -work -files} {
  if {![info exists option($word)]} {
    error "equiv_job.tcl: $word is missing; give -top -netlist -stages -work -files and optionally -synth -scan -clocks\
      -blackboxes -constants -wall -threads"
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

# REFERENCE
set command [list $option(-synth) ref --top $option(-top) --threads $option(-threads)]
foreach file $liberty_files {
  lappend command --lib $file
}
foreach module $option(-blackboxes) {
  lappend command --blackbox $module
}
if {$option(-scan)} {
  lappend command --remove-port scan_out
}
lappend command -o $inputs/reference.v --findings $inputs/reference.findings {*}$option(-files)
exec {*}$command >@ stdout 2>@ stderr

# NETLIST
# With scan stitched, scan_out is left out of both designs and scan_en is held off.
copy_netlist $option(-netlist) $inputs/netlist.v $option(-top) $option(-scan) $lef_files

file copy $option(-stages) $inputs/stages

# JOB
# An x of the reference may take any value where the reference itself leaves values open.
set findings [open $inputs/reference.findings]
set golden_x free
foreach line [split [read $findings] "\n"] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $findings

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$option(-top)'"
puts $job "verilog_design2_top: '$option(-top)'"
puts $job "liberty_files: \[[join [lmap file $liberty_files {string cat ' $file '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $option(-clocks) {, }]\]"
if {[llength $option(-clocks)] > 1} {
  puts $job "control_rule: off"
}
array set constant $option(-constants)
if {$option(-scan)} {
  set constant(scan_en) 0
}
if {[array size constant] > 0} {
  puts $job "constants: {[join [lmap name [lsort [array names constant]] {string cat $name ": " $constant($name)}] {, }]}"
}
puts $job "hints: \['in/stages'\]"
puts $job "threads: $option(-threads)"
puts $job "budget_wall_s: $option(-wall)"
puts $job "report_json: result.json"
puts $job "log_file: equiv.log"
close $job
puts $work
