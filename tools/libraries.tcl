# ASAP7 VIEWS AT THE SLOW CORNER
# The first file sets the time unit (ps), so the macros' views (ns) come last.
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend liberty_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_names {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_256x256}
foreach macro $macro_names {
  lappend liberty_files $platform/lib/NLDM/$macro.lib
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set lef_files {}
foreach vt {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
  lappend lef_files $platform/lef/$macro.lef
}
