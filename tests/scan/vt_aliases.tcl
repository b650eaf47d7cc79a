lassign $argv output
set model_files [lrange $argv 1 end]

set out [open $output w]
puts $out "`timescale 1ns/10ps"
set count 0
foreach file $model_files {
  set handle [open $file]
  set text [read $handle]
  close $handle

  # The kit models its RVT cells only. Each LVT and SLVT cell becomes a module that holds its RVT
  # twin, which has the same function.
  foreach body [split [string map {endmodule \x01} $text] \x01] {
    if {![regexp -line {^module\s+(\S+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;} $body header name ports]} {
      continue
    }
    set body [string range $body [string first $header $body] end]
    set ports [regsub -all {\s+} $ports ""]
    set declarations {}
    foreach {line direction names} [regexp -all -line -inline {^\s*(input|output)\s+([^;]+);} $body] {
      lappend declarations "  $direction [string trim $names];"
    }
    set connections {}
    foreach port [split $ports ,] {
      lappend connections ".$port\($port\)"
    }
    foreach flavour {L SL} {
      puts $out "\nmodule ${name}_ASAP7_75t_$flavour ([join [split $ports ,] {, }]);"
      puts $out [join $declarations \n]
      puts $out "  ${name}_ASAP7_75t_R twin ([join $connections {, }]);"
      puts $out "endmodule"
    }
    incr count
  }
}
close $out

if {$count == 0} {
  error "no RVT cell models in $model_files"
}
puts "vt_aliases: $count cells, [expr {2 * $count}] aliases in $output"
