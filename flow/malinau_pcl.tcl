# DESIGN
set design malinau_pcl
set sram_cells {fakeram7_64x256 fakeram_256x128}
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
# The four slices stand in the corners with their ports toward the spine, which runs west to
# east between them and follows the lookup: keys, trees, records, merge, matches.
set core_margin 2.16
set spine_height 100.0
set slice_channel 12.0                ;# between the two slices of a row
set key_space 16.0                    ;# intake between the west edge and the trees
set tree_channel 20.0                 ;# field search between the two tree columns
set record_channel 16.5               ;# record registers between facing record macros
set macro_halo 1.08
set channel_row_min 14.0

# PINS
# Keys enter on the west edge and matches leave on the east edge, both within the spine. Clocks,
# resets, APB and test pins sit on the south edge at the channel between the southern slices.
set key_ports {key_*}
set match_ports {match_*}
set south_ports {clk rst_n pclk presetn apb_* test_mode scan_en scan_in* scan_out* mbist_*}
set side_pin_layers {M4 M6}
set south_pin_layers {M3 M5}          ;# the M7 straps reach the die edge and shorted pins there
set channel_pin_margin 0.5

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.7
set m5_offset 0.675
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 1.0
set m7_width 0.544
set m7_pitch 5.4
set m7_offset 1.0
set v6_cut_pitch 0.08                 ;# um, both ways
set slice_m7_pitches 28               ;# M7 strap pitches across a slice, a VSS and a VDD in each
set mesh_width 2.0                    ;# M8 and M9 mesh
set mesh_pitch 6.4                    ;# a VDD and a VSS strap in each
set mesh_offset 1.0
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
# Only the placer's timing repairs at an overflow of 0.2 or less are kept. Its first one ran at 0.33,
# while the cells were still spreading, and its buffers stayed in: setup after placement read
# -56.9 ps with it and +14.6 ps without it (run recover-2).
set place_keep_repair_overflow 0.2

# POWER ANALYSIS
set ir_activity 0.25                  ;# switching per cycle of every net, until the workload gives it
set ir_supply 0.7                     ;# typical corner
set ir_sources bumps
set memory_mw {fakeram_256x128 5.0 fakeram7_64x256 5.0}
