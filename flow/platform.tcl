set_thread_count 4

set flow_dir $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
source $flow_dir/$::env(LEVEL).tcl

# TECHNOLOGY AND CELLS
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

# LIBERTY
# A session holds one corner, because views and reports mixed from several corners take the
# slow clock-to-output into the fast view. Only a repair that must keep setup at one corner
# while it mends hold at another loads several (CORNERS), and writes no view or report of a corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [list $corner]}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set library_dir $platform_dir/lib/NLDM
foreach library_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $library_corner] : {}}]
  foreach vt $threshold_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set pattern $library_dir/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_*.lib*
      # The kit holds a later second view of one group at the fast corner. The first view is read,
      # as for every other group.
      foreach file [lsort [glob $pattern]] {
        if {[string match *250407* $file]} {
          continue
        }
        read_liberty {*}$corner_option $file
      }
    }
  }
  foreach macro $sram_cells {
    read_liberty {*}$corner_option $library_dir/$macro.lib
  }
  foreach {cell views} $block_libs {
    read_liberty {*}$corner_option [dict get $views $library_corner]
  }
}
