# CLOCK TREE
# LVT buffers, as in the slice, and the tree's wire estimated on M5.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 38                 ;# ps, the port registers' window of 5% of the 769 ps period
# At a bound of 40 ps (1.2 GHz) the tree came out at 27 ps on the placement estimate and the routed top registers spread
# by 40.2 ps at SS (trial skew-2), so the tree itself aims at 25 ps.
set clock_tree_skew 25                ;# ps
# The slew aim is below the clock pin limit of 60 ps at TT, because the routed leaves came out 26 ps
# slower at SS than the tree's estimate and missed the limit at TT by 11 ps.
set clock_max_slew 45                 ;# ps at SS
set macro_clock_pin clk

# CLOCK GATE COPIES
set clock_gate_span 40                ;# um of half-perimeter over a gate's registers
# Groups under 16 registers were not split, and gate copies of 8 to 12 registers then sat between
# register halves 80 um apart, with the latest registers of the hierarchy at FF behind them
# (closure20-7). Copies may hold two registers, which took the top's registers within 31 ps at SS and
# 28 ps at FF (closure20-10b). The answer gate's enable comes from the slices' tw_ack late in the cycle,
# and copies of two registers spread its gating checks over the spine, 100 ps short at SS.
set clock_gate_min_sinks 2            ;# registers at least behind each copy
set clock_gate_min_sinks_of {u_table_entry/u_answer_gate.u_icg 1000}
# Delay buffers that level the slices' clock pins. Levelled to the latest pin alone, the slices'
# registers came out 19 ps ahead of the top's at SS in flat timing and the hierarchy spread over 53 ps
# (development run at dd1cff7). The slices' registers are now aimed a little behind the top's mean
# at the tree's estimate, since release 1.2 moved them 3 ps ahead of the top from the tree's estimate
# to sign-off and that run 8.5 ps behind.
set clock_delay_buffer BUFx3_ASAP7_75t_L
set clock_delay_step 22               ;# ps, one delay buffer at SS
# Aimed 10 ps behind the top's mean, the slices' registers came out 7 to 10 ps later still after
# routing (closure20-3), so they are aimed at the mean, and the clock ECO moves them either way.
set slice_register_offset 0           ;# ps after the top's register mean at the tree's estimate

# TEST ENABLES
set test_enable_slew_margin 40        ;# percent of each slew and capacitance limit kept there
# Resistance (kohm/um) and capacitance (fF/um) of signal wire, fitted to the extracted SS wires of
# run release-1 against their routed length; used in the test input repair only, since in the
# timing repairs it doubled the hold buffers and the router could not finish their ECO.
set signal_wire_rc {0.0290 0.1995}

# BANK CLOCKS
# The tree and record macros are hung on the register tree as the slice's banks are.
set bank_clock_lead 80                ;# ps at SS, taken up by the two bank buffers and their wire
set bank_clock_buffer BUFx6f_ASAP7_75t_L
set bank_tap_buffer BUFx12f_ASAP7_75t_L

# SLICE CLOCKS
# A slice's registers lie behind its clock pin by the insertion delay of its view, so the pin is
# hung on a tree net that leads the top's register mean by that delay and the two buffers' share.
set slice_clock_lead 60               ;# ps at SS, the two buffers and their wire
set slice_clock_buffer BUFx12f_ASAP7_75t_L
set slice_tap_buffer BUFx12f_ASAP7_75t_L
set slice_pin_slew 10                 ;# ps at the slice's clock pin, behind its own buffer

# SCAN ORDER
# Chains are ordered on the clock arrivals at FF, where hold is judged. A window of 1 ps let the
# distance pick a group that captured after its predecessor launched, and the slice's scan inputs
# then took twice the delay cells, so only groups of equal arrival count as tied.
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
# The spine carries the lookup from west to east on the horizontal layers M2, M4 and M6, and with
# a quarter of every layer held back its southern rows overflowed by 1,519 gcell edges, 1,141 of
# them on M6. The horizontal layers above M2 keep less in hand.
set route_layer_adjustments {M2 0.20 M3 0.25 M4 0.10 M5 0.25 M6 0.10 M7 0.25}

# CLOCK ECO
# On extracted wires, tree buffers and clock gates change threshold flavour until the top's
# registers spread over at most this aim at SS and at FF. The 6 ps left to the tree's bound of 38 ps
# cover sign-off's own extraction, which read the release 1.3 top within 1 ps of the flow's at each
# corner, TT, which the session does not hold, and the slices' registers around the top's.
set clock_eco_skew 32                 ;# ps at SS and FF
set clock_eco_rounds 8
set clock_eco_clocks {clk pclk}        ;# pclk's gated copies spread 46 ps at SS in closure20-2
set clock_late_derate 1.05            ;# the constraints' late derate on cells and wires
# The slices' pins come out later against the top at FF than at SS: aimed at the top's latest
# register at SS, their registers ended 1.2 ps past it at SS and 11.1 ps at FF (closure20-4).
set slice_pin_margin 6.0              ;# ps at SS ahead of the top's latest register
set slice_pin_tolerance 2.0           ;# ps at SS around each slice clock pin's aim

# ROUTE ECO
# Scan inputs are held to sign-off's margin plus the worst gap by which sign-off read a scan input
# of release 1.2 below the route ECO's extraction (6.8 ps), on global routes and on extracted wires.
# Global routes read 95% of the inputs near that margin within 6.5 ps, and the route ECO's repair
# on extracted wires takes the rest. The margin is derived in the specification.
set scan_hold_margin 7                ;# ps at FF
set groute_hold_margin $scan_hold_margin
set scan_hold_cell HB4xp67_ASAP7_75t_R ;# delay cell of the scan inputs
# Counted at 30 ps, six cells stood in front of a scan input and took 690 ps at SS, and the input
# then missed setup in the functional mode by 70 ps once the route ECO had run.
set scan_hold_step 50                 ;# ps at FF that each cell is counted for, its falling delay
set scan_hold_rounds 3
set eco_hold_margin $hold_margin      ;# ps at FF on extracted wires
# At 2.0 the hold session's buffers took 22 ps of setup at SS from a table crossing path (closure20-4):
# a BUFx2 takes 11 to 12 ps at FF and 29 to 33 ps at SS.
set eco_hold_setup_derate 2.7         ;# data delays for setup in the hold session, SS over FF
set eco_max_slew 272                  ;# ps at SS, 85% of the Liberty limit, aim of the slew sizing
set eco_slew_rounds 2                 ;# sizing rounds on the same extracted wires
set cap_buffer BUFx4_ASAP7_75t_R      ;# takes the wire of a driver over its capacitance limit

# PORT BUFFERS
set port_buffer BUFx2_ASAP7_75t_R
set unbuffered_ports {clk pclk}       ;# the tree's port buffers stand at the clock ports

# FILL
# Plain fillers only, since decap cells placed after routing can break the spacing to wires. Each
# threshold flavour has its own, because a gap takes the implant of the cells beside it.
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
# ECO on extracted wires. The SLVT share is held below the 35% limit with room for the repairs.
# The fast corner's hold session after it costs setup at SS: 12 ps on a reset path in closure20-3,
# so the top keeps more in hand than the slice, whose ECO mends hold in the same session.
set flavour_setup_margin 20           ;# ps at SS
set flavour_rounds 3
set flavour_recover_margin 30         ;# ps at SS that a slower cell must keep
set flavour_max_slew 250              ;# ps at SS at a slower cell's output, below the Liberty limit of 320
set slvt_cap 0.30
