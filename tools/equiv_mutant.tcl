# OPTIONS
array set option {-synth gatesyn -clocks clk -reset {} -reset_cycles 3 -constants {} -kept_constants {} -keys {}
  -wall 1800 -threads 4}
array set option $argv
foreach word {-top -original -mutated -work -period} {
  if {![info exists option($word)]} {
    error "equiv_mutant.tcl: $word is missing; give -top -original -mutated -work -period and optionally -synth -clocks\
      -reset -reset_cycles -constants -kept_constants -keys -wall -threads"
  }
}
if {![string is integer -strict $option(-period)] || $option(-period) <= 0} {
  error "equiv_mutant.tcl: -period is the core clock's period in ps, not '$option(-period)'"
}
source [file join [file dirname [info script]] libraries.tcl]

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

# ORIGINAL
set command [list $option(-synth) ref --top $option(-top) --threads $option(-threads)]
foreach file $liberty_files {
  lappend command --lib $file
}
lappend command -o $inputs/original.v --findings $inputs/original.findings {*}$option(-original)
exec {*}$command >@ stdout 2>@ stderr

# MUTANT
# The checker takes word-level cells in the golden alone, so the mutated sources are synthesised with
# their registers kept, and synthesis proves its own netlist against them.
set command [list $option(-synth) --top $option(-top) --threads $option(-threads) --period $option(-period) --registers keep \
  --same-polarity --provable --stages $inputs/stages -o $inputs/mutated.v]
foreach file $liberty_files {
  lappend command --lib $file
}
lappend command {*}$option(-mutated)
exec {*}$command >@ stdout 2>@ stderr

# JOBS
# job.yaml is the proof. job_free.yaml holds only the -kept_constants inputs and must find the difference,
# which shows that the proof rests on the constants it drops.
set findings [open $inputs/original.findings]
set golden_x free
foreach line [split [read $findings] "\n"] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $findings

proc write_job {path constants report} {
  global option liberty_files golden_x
  set job [open $path w]
  puts $job "input_paths:"
  puts $job "  - \['in/original.v', 'in/original.v.boxes'\]"
  puts $job "  - \['in/mutated.v', 'in/original.v.boxes'\]"
  puts $job "verilog_design1_top: '$option(-top)'"
  puts $job "verilog_design2_top: '$option(-top)'"
  puts $job "liberty_files: \[[join [lmap file $liberty_files {string cat ' $file '}] {, }]\]"
  puts $job "mode: reset"
  set pairs {}
  foreach {name value} $option(-reset) {
    lappend pairs "$name: $value"
  }
  puts $job "reset: {[join $pairs {, }]}"
  puts $job "reset_cycles: $option(-reset_cycles)"
  set pairs {}
  foreach {name value} $constants {
    lappend pairs "$name: $value"
  }
  puts $job "constants: {[join $pairs {, }]}"
  puts $job "golden_x: $golden_x"
  puts $job "coarse_cells: true"
  puts $job "clock: \[[join $option(-clocks) {, }]\]"
  puts $job "hints: \['in/stages'\]"
  puts $job "threads: $option(-threads)"
  puts $job "budget_wall_s: $option(-wall)"
  foreach {key value} $option(-keys) {
    puts $job "$key: $value"
  }
  puts $job "report_json: $report.json"
  puts $job "log_file: $report.log"
  close $job
}

write_job $work/job.yaml $option(-constants) result
write_job $work/job_free.yaml $option(-kept_constants) result_free
puts $work
