set platform_dir $::env(PLATFORM_DIR)
source $::env(FLOW_DIR)/$::env(LEVEL).tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_cells {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# PICTURE
# The supply wires would cover the cells, so the picture leaves them out. With AREAS, one picture is
# written for each window of that file into PICTURE_DIR instead of the whole die.
set options {}
foreach {control value} {Nets/Power false Nets/Ground false Misc/Instances/Names false} {
  lappend options -display_option [list $control $value]
}
if {[info exists ::env(AREAS)]} {
  set channel [open $::env(AREAS)]
  while {[gets $channel line] >= 0} {
    lassign $line name x0 y0 x1 y1
    save_image -width $::env(PICTURE_WIDTH) -area [list $x0 $y0 $x1 $y1] {*}$options $::env(PICTURE_DIR)/$name.png
    puts "picture: $name from $x0 $y0 to $x1 $y1 um"
  }
  close $channel
} else {
  save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
}
