# CLOCK TREE
# LVT buffers, as in the slice, and the tree's wire estimated on M5. The bound and aims are the 2K
# part's, with the port registers' window at 0.833 ns.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 40                 ;# ps, the port registers' window of 5% of the 833 ps period
set clock_tree_skew 25                ;# ps, below the bound for what routing adds
set clock_max_slew 45                 ;# ps at SS, below the clock pin limit of 60 ps at TT
set macro_clock_pin clk

# CLOCK GATE COPIES
set clock_gate_span 40                ;# um of half-perimeter over a gate's registers
set clock_gate_min_sinks 2            ;# registers at least behind each copy
set clock_gate_far_span 80            ;# um, past which a small group's registers join other groups
# The answer gate's enable comes from the slices' tw_ack late in the cycle, so it keeps one copy.
set clock_gate_min_sinks_of {u_table_entry/u_answer_gate.u_icg 1000}
set clock_delay_buffer BUFx3_ASAP7_75t_L
set clock_delay_step 22               ;# ps, one delay buffer at SS
set slice_register_offset 0           ;# ps after the top's register mean at the tree's estimate

# TEST ENABLES
set test_enable_slew_margin 40        ;# percent of each slew and capacitance limit kept there
set signal_wire_rc {0.0290 0.1995}    ;# kohm/um and fF/um, the 2K part's extracted signal wire

# BANK CLOCKS
# The tree and record macros are hung on the register tree as the slice's banks are.
set bank_clock_lead 80                ;# ps at SS, taken up by the two bank buffers and their wire
set bank_clock_buffer BUFx6f_ASAP7_75t_L
set bank_tap_buffer BUFx12f_ASAP7_75t_L

# SLICE CLOCKS
# A tree of its own from the root at the spine's centre: two trunk buffers, a buffer between the two
# pins of each pair and one beside each pin. A trunk drives two branches of about 136 um each.
set slice_clock_tree mirror
set slice_trunk_buffer BUFx16f_ASAP7_75t_L
set slice_pair_buffer BUFx12f_ASAP7_75t_L
set slice_clock_spacing 2             ;# times the layers' spacing on the trunk and pair nets
set slice_clock_buffer BUFx12f_ASAP7_75t_L
set slice_pair_inset 1.0              ;# um inside the spine for the inner pairs' buffers
set slice_pin_slew 10                 ;# ps at the slice's clock pin, behind its own buffer

# SCAN ORDER
set scan_order_corner FF
set scan_order_tie 0.0                ;# ps at FF
set scan_out_buffer BUFx2_ASAP7_75t_R

# HOLD
set setup_corner SS
set hold_corner FF
set hold_margin 6                     ;# ps, what flat timing across the hierarchy loses in a block

# PORT HOLD
# Hold misses from input ports are mended at their endpoints when the endpoint's setup allows it.
set port_hold_cell BUFx2_ASAP7_75t_R
set port_hold_step 10                 ;# ps at FF that each cell is counted for
set port_hold_setup_cost 35           ;# ps at SS that each cell takes from setup
set port_hold_setup_margin 40         ;# ps at SS left at the endpoint

# GLOBAL ROUTE
# The spine's horizontal layers keep less in hand, as in the 2K part.
set route_layer_adjustments {M2 0.20 M3 0.25 M4 0.10 M5 0.25 M6 0.10 M7 0.25}

# CLOCK ECO
# The window keeps 6 ps of the 40 ps bound for sign-off's extraction and TT, as the 2K part's does.
set clock_eco_skew 34                 ;# ps at SS and FF
set clock_eco_rounds 8
set clock_eco_clocks {clk pclk}
set clock_late_derate 1.05            ;# the constraints' late derate on cells and wires
# The slices are aimed at SS and FF together. Their own registers spread as flat timing read them
# in trial4k-3.
set slice_pin_corners {SS FF}
set slice_register_spread {SS 20.6 FF 16.8}   ;# ps

# ROUTE ECO
set scan_hold_margin 7                ;# ps at FF
set groute_hold_margin $scan_hold_margin
set scan_hold_cell HB4xp67_ASAP7_75t_R ;# delay cell of the scan inputs
set scan_hold_step 50                 ;# ps at FF that each cell is counted for, its falling delay
set scan_hold_rounds 3
set eco_hold_margin $hold_margin      ;# ps at FF on extracted wires
set eco_hold_setup_derate 2.7         ;# data delays for setup in the hold session, SS over FF
set eco_max_slew 272                  ;# ps at SS, 85% of the Liberty limit, aim of the slew sizing
set eco_slew_rounds 2                 ;# sizing rounds on the same extracted wires
set cap_buffer BUFx4_ASAP7_75t_R      ;# takes the wire of a driver over its capacitance limit
set eco_slew_flavours 1               ;# slow drivers left after the ECO take faster flavours

# PORT BUFFERS
set port_buffer BUFx2_ASAP7_75t_R
set unbuffered_ports {clk pclk}       ;# the tree's port buffers stand at the clock ports

# FILL
# Plain fillers only, since decap cells placed after routing can break the spacing to wires.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# FINAL VIEWS
set spef_corners {SS TT FF}

# GDS
set slice_gds $::env(BUILD_ROOT)/pcl_slice/final/pcl_slice.gds

# THRESHOLD FLAVOURS
# RVT where there is slack, LVT and then SLVT on the paths short of the setup margin, in the route
# ECO on extracted wires, with the SLVT share held below the 35% limit.
set flavour_setup_margin 20           ;# ps at SS
set flavour_rounds 3
set flavour_recover_margin 30         ;# ps at SS that a slower cell must keep
set flavour_max_slew 250              ;# ps at SS at a slower cell's output, below the Liberty limit of 320
set slvt_cap 0.30
