# DESIGN
set design malinau_pcl_4k
set sram_cells {fakeram7_64x256 fakeram7_256x256}
set block_cells {pcl_slice}
set slice_views $::env(BUILD_ROOT)/pcl_slice/final/views
set block_lefs [list $slice_views/pcl_slice.lef]
set block_libs [list pcl_slice [dict create SS $slice_views/pcl_slice_SS.lib \
  TT $slice_views/pcl_slice_TT.lib FF $slice_views/pcl_slice_FF.lib]]
set threshold_flavours {RVT LVT SLVT}
set signal_layers M2-M7
set clock_layers M4-M7
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# FLOORPLAN
# Two columns and four rows of slices, with the spine across the middle. Each field has a column
# of its own in the spine, its tree above its record, and each column faces a channel of logic.
set core_margin 2.16
set slice_channel 12.0                ;# between the two slices of a row
set row_channel 12.0                  ;# between the inner and the outer row of each half
set spine_band 4.32                   ;# rows between the field columns and the slices, above and below
set field_band 16.2                   ;# rows between the tree and the record of a column
set field_channel 24.0                ;# between two field columns that face each other
set macro_halo 1.08
set channel_row_min 14.0
# Slices by row from north to south, west slice first, with the orientation that puts each pin
# corner by the vertical channel and each port edge toward the spine.
set slice_rows {
  {u_slice0 R0 u_slice1 MY}
  {u_slice2 R0 u_slice3 MY}
  {u_slice4 MX u_slice5 R180}
  {u_slice6 MX u_slice7 R180}
}
set spine_after_row 1                 ;# the spine lies below the second row
set spine_limit 157.0                 ;# um, the plan's bound, which keeps the die within 210,000 um2

# PINS
# Keys and clk enter on the west edge and matches leave on the east edge, all within the spine. The
# APB clock, resets, APB and test pins sit on the south edge at the vertical channel.
set key_ports {key_*}
set match_ports {match_*}
set west_ports {key_* clk}
set east_ports {match_*}
set south_ports {rst_n pclk presetn apb_* test_mode scan_en scan_in* scan_out* mbist_*}
set side_pin_layers {M4 M6}
set south_pin_layers {M3 M5}          ;# the M7 straps reach the die edge and shorted pins there
set channel_pin_margin 0.5

# POWER GRID
# The 2K part's straps, widths and pitches. Its M6 and mesh offsets put an M8 strap across the top
# edge of the inner north slices, whose M7 straps then reached 1.5 um past the slice onto a core M6
# strap, with 784 cut spacing markers on V6 after routing a trial floorplan of the slices and macros
# alone. These offsets leave no such crossing.
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.7
set m5_offset 0.675
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 2.0
set m7_width 0.544
set m7_pitch 5.4
set m7_offset 1.0
set v6_cut_pitch 0.08                 ;# um, both ways
set slice_m7_pitches 28               ;# M7 strap pitches across a slice, a VSS and a VDD in each
set mesh_width 2.0                    ;# M8 and M9 mesh
set mesh_pitch 6.4                    ;# a VDD and a VSS strap in each
set mesh_offset 2.6
set bump_pitch 50.0
set pad_size 20.0

# SCAN
set synchroniser_cells {*_sync.* *_sync/*}
set scan_domains {clk 8 pclk 1}
set scan_strip_width 20.0
set block_scan_chains 2
set block_scan_domain clk

# SPARE CELLS
# Groups on a grid over the core, after global placement, for metal-only changes. The reach is the
# wire that an x1 spare drives at SS within half the Liberty slew limit, less a quarter for detours.
# The grid is made finer where the reach alone gives fewer spares than the share.
set spare_prefix spare_
set spare_reach 48.0                  ;# um of Manhattan distance from a flop to its group
set spare_pitch $spare_reach          ;# um, largest grid pitch that keeps every point in reach
set spare_share 0.01                  ;# spare cells over the logic cells at global placement
set spare_clock clk
set spare_tie TIELOx1_ASAP7_75t_R
set spare_group {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R BUFx2_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}

# PLACEMENT
set place_density 0.60
set place_keep_repair_overflow 0.2

# POWER ANALYSIS
set ir_activity 0.25                  ;# switching per cycle of every net, until the workload gives it
set ir_supply 0.7                     ;# typical corner
set ir_sources bumps
set memory_mw {fakeram7_256x256 10.0 fakeram7_64x256 5.0}
