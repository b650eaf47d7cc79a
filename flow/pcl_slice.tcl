# DESIGN
set design pcl_slice
set sram_cells {fakeram_256x64}
set block_lefs {}
set block_libs {}
set threshold_flavours {RVT LVT SLVT}
set signal_layers M2-M6
set clock_layers M4-M6
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# FLOORPLAN
set core_utilization 0.52             ;# cells after the scan swap and banks over the core
set core_aspect 1.4                   ;# width over height
set core_margin 1.08
set macro_halo 1.08
set channel_row_min 14.0              ;# shorter row pieces beside a bank get no tap

# PINS
# The port edge is south. The dispatch, hit and clock pins take its east end, which is the corner
# nearest the die centre in every copy, and the rest of the ports the remainder of that edge. The
# test pins come next to the corner, where the top's test wires arrive from its south channel.
set pin_layers {M5}
set corner_ports {clk rst_n dsp_* hit_* stat_extra}
set corner_span 40.0
set corner_keepout 2.0
set test_ports {scan_* test_mode mbist_*}
set test_span 10.0

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.7
set m5_offset 0.675
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 1.0
set m6_spacing 0.224                  ;# VDD to VSS in a strap pair
set m6_band_share [expr {1.0 / 3.0}]  ;# M6 tracks held for the top's routes

# SCAN
set synchroniser_cells {}
set scan_domains {clk 2}               ;# clock and number of chains, in chain order
set scan_strip_width 10.0
set block_cells {}
set block_scan_chains 0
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
set place_keep_repair_overflow 1.0    ;# every pass of the placer's timing repair is kept

# POWER ANALYSIS
set ir_activity 0.25                  ;# switching per cycle of every net, until the workload gives it
set ir_supply 0.7                     ;# typical corner
set ir_sources pins
set memory_mw {fakeram_256x64 3.0}
