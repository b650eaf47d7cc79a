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

# WINDOWS
# The DEF holds only the touched nets, so each window shows the ECO's wires over the cells.
set options {}
foreach {control value} {Nets/Power false Nets/Ground false Misc/Instances/Names false} {
  lappend options -display_option [list $control $value]
}
set channel [open $::env(AREAS)]
while {[gets $channel line] >= 0} {
  lassign $line group x0 y0 x1 y1
  save_image -width $::env(PICTURE_WIDTH) -area [list $x0 $y0 $x1 $y1] {*}$options $::env(PICTURE_DIR)/$group.png
  puts "eco picture: $group from $x0 $y0 to $x1 $y1 um"
}
close $channel
