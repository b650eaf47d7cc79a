lassign $argv voltages net supply scale picture table
if {$picture eq ""} {
  error "usage: ir_map.tcl VOLTAGE_CSV NET SUPPLY_V SCALE PICTURE.ppm \[TABLE.csv\]"
}
set pixel_um [expr {[info exists ::env(PIXEL_UM)] ? $::env(PIXEL_UM) : 1.0}]

# VOLTAGES
# Each row is a pin with its location in um and its voltage. A static drop grows with the current,
# so the drop at a higher power is the measured one times the ratio of the powers.
set channel [open $voltages]
gets $channel header
set columns [split [string map {" " ""} $header] ,]
set x_column [lsearch -exact $columns Xlocation]
set y_column [lsearch -exact $columns Ylocation]
set v_column [lsearch -exact $columns Voltage]
if {$x_column < 0 || $y_column < 0 || $v_column < 0} {
  error "$voltages: no location and voltage columns in '$header'"
}
set points {}
set line_number 1
while {[gets $channel line] >= 0} {
  incr line_number
  set fields [split $line ,]
  set x [lindex $fields $x_column]
  set y [lindex $fields $y_column]
  set volts [lindex $fields $v_column]
  if {![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $volts]} {
    error "$voltages line $line_number: can't read '$line'"
  }
  set drop [expr {$net eq "VSS" ? $volts : $supply - $volts}]
  lappend points $x $y [expr {$drop * $scale}]
}
close $channel
if {[llength $points] == 0} {
  error "$voltages holds no pins"
}

# GRID
# Each pixel shows the worst drop among the pins in it, and a pixel with no pin stays grey.
set x_min 1e9
set y_min 1e9
set x_max -1e9
set y_max -1e9
set worst 0.0
foreach {x y drop} $points {
  set x_min [expr {min($x_min, $x)}]
  set y_min [expr {min($y_min, $y)}]
  set x_max [expr {max($x_max, $x)}]
  set y_max [expr {max($y_max, $y)}]
  set worst [expr {max($worst, $drop)}]
}
set width [expr {int(($x_max - $x_min) / $pixel_um) + 1}]
set height [expr {int(($y_max - $y_min) / $pixel_um) + 1}]
foreach {x y drop} $points {
  set key [expr {int(($x - $x_min) / $pixel_um)}],[expr {$height - 1 - int(($y - $y_min) / $pixel_um)}]
  if {![info exists cell($key)] || $drop > $cell($key)} {
    set cell($key) $drop
  }
}

# COLOURS
# Blue for no drop through cyan, green and yellow to red at the worst, with a bar of the scale below.
proc colour {fraction} {
  set fraction [expr {max(0.0, min(1.0, $fraction))}]
  set levels {}
  foreach centre {3 2 1} {
    lappend levels [expr {int(255 * max(0.0, min(1.0, 1.5 - abs(4.0 * $fraction - $centre))))}]
  }
  return [binary format ccc {*}$levels]
}
set bar_height [expr {max(4, $height / 20)}]
set out [open $picture wb]
puts -nonewline $out "P6\n$width [expr {$height + 2 * $bar_height}]\n255\n"
set grey [binary format ccc 96 96 96]
set white [binary format ccc 255 255 255]
for {set row 0} {$row < $height} {incr row} {
  set text ""
  for {set column 0} {$column < $width} {incr column} {
    if {[info exists cell($column,$row)]} {
      append text [colour [expr {$worst > 0 ? $cell($column,$row) / $worst : 0.0}]]
    } else {
      append text $grey
    }
  }
  puts -nonewline $out $text
}
for {set row 0} {$row < 2 * $bar_height} {incr row} {
  set text ""
  for {set column 0} {$column < $width} {incr column} {
    append text [expr {$row < $bar_height ? $white : [colour [expr {double($column) / max(1, $width - 1)}]]}]
  }
  puts -nonewline $out $text
}
close $out

# PIXEL TABLE
if {$table ne ""} {
  set out [open $table w]
  puts $out "x_um,y_um,drop_mv"
  for {set row 0} {$row < $height} {incr row} {
    for {set column 0} {$column < $width} {incr column} {
      if {[info exists cell($column,$row)]} {
        puts $out [format "%.2f,%.2f,%.4f" [expr {$x_min + ($column + 0.5) * $pixel_um}] \
          [expr {$y_min + ($height - $row - 0.5) * $pixel_um}] [expr {1000 * $cell($column,$row)}]]
      }
    }
  }
  close $out
}

puts [format "%s %s: %d pins, worst drop %.2f mV (%.2f%% of %.2f V) at %.2f times the analysed power, scale 0 to %.2f mV,\
  %.1f x %.1f um in %.1f um pixels" $voltages $net [expr {[llength $points] / 3}] [expr {1000 * $worst}] \
  [expr {100 * $worst / $supply}] $supply $scale [expr {1000 * $worst}] [expr {$x_max - $x_min}] [expr {$y_max - $y_min}] \
  $pixel_um]
