# OPTIONS
array set option {-scan 0 -clocks clk -constants {} -registers {} -spares {} -wall 1800 -threads 4}
array set option $argv
foreach word {-top -golden -netlist -boxes -work} {
  if {![info exists option($word)]} {
    error "equiv_netlists.tcl: $word is missing; give -top -golden -netlist -boxes -work and optionally -scan -clocks\
      -constants -registers -spares -wall -threads"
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

# REGISTERS ON SPARE FLOPS
# A register that an ECO builds from a spare flop keeps the spare's name in the netlist, so the copy gives
# the flop the name that synthesis gave the register. Each entry of -registers is instance/register, by
# the names of the golden's top, optionally with =spare. Without a spare, the entry takes the one used
# spare flop of -spares that is left.
proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc module_body {text module} {
  if {![regexp -indices "(?:^|\\n)module\\s+\\\\?[quoted $module]\\s*\\(" $text header]} {
    error "no module $module in the golden netlist"
  }
  set first [lindex $header 0]
  return [string range $text $first [string first endmodule $text $first]]
}

proc golden_register {text top path} {
  set register [file tail $path]
  set body [module_body $text $top]
  if {[string first / $path] >= 0} {
    set instance [file dirname $path]
    if {![regexp -line "^\\s*(\\S+)\\s+\\\\?[quoted $instance]\\s*\\(" $body -> module]} {
      error "no instance $instance in $top of the golden netlist"
    }
    set body [module_body $text $module]
  }
  set names [regexp -all -inline -line "^\\s*\\S+\\s+\\\\?([quoted $register](?:\\$\\S*|_reg)?)\\s*\\(" $body]
  set cells [lmap {whole name} $names {set name}]
  if {[llength $cells] != 1} {
    error "the golden netlist holds [llength $cells] cells for register $path, not one"
  }
  if {[string first / $path] >= 0} {
    return $instance/[lindex $cells 0]
  }
  return [lindex $cells 0]
}

proc spare_flops {text spares} {
  set flops {}
  foreach name [split [string trim [read_text $spares]] "\n"] {
    set name [string trim $name]
    if {$name eq "" || ![regexp "(?:^|\\n)\\s*\\S+\\s+\\\\?[quoted $name]\\s*\\((\[^;\]*);" $text -> pins]} {
      continue
    }
    if {[string match *.CLK(* $pins] && ![string match *.GCLK(* $pins]} {
      lappend flops $name
    }
  }
  return $flops
}

set renames {}
if {[llength $option(-registers)] > 0} {
  set golden_text [read_text $option(-golden)]
  set flops [spare_flops [read_text $option(-netlist)] $option(-spares)]
  set named [lmap entry $option(-registers) {lindex [split $entry =] 1}]
  set free {}
  foreach flop $flops {
    if {$flop ni $named} {
      lappend free $flop
    }
  }
  set pairs [open $inputs/registers.txt w]
  foreach entry $option(-registers) {
    lassign [split $entry =] path spare
    if {$spare eq ""} {
      if {[llength $free] != 1} {
        error "register $path needs =spare, since [llength $free] used spare flops are left ($free)"
      }
      set spare [lindex $free 0]
      set free {}
    } elseif {$spare ni $flops} {
      error "$spare is no used spare flop of $option(-spares)"
    }
    set register [golden_register $golden_text $option(-top) $path]
    lappend renames $spare $register
    puts $pairs "$register $spare"
    puts "register: $register is the spare flop $spare"
  }
  close $pairs
}

# NETLISTS
copy_netlist $option(-golden) $inputs/golden.v $option(-top) $option(-scan) $lef_files
copy_netlist $option(-netlist) $inputs/netlist.v $option(-top) $option(-scan) $lef_files $renames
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
