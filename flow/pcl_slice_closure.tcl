# CLOCK TREE
# The tree is built from LVT buffers, whose shorter insertion delay leaves less latency under the
# 5% derates than RVT.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 38                 ;# ps, the port registers' window of 5% of the 769 ps period
# Bounded at 38 ps, the tree's registers spread over 26 ps, which with the top's 30 ps left the
# hierarchy 0.5 ps over the bound at FF (closure20-5), so the slice's tree aims lower.
set clock_tree_skew 18                ;# ps
set clock_max_slew 60                 ;# ps at SS, the clock pin limit at TT

# BANK CLOCKS
set bank_clock_lead 80                ;# ps at SS, taken up by the two bank buffers and their wire
set bank_clock_buffer BUFx6f_ASAP7_75t_L   ;# at the bank
set bank_tap_buffer BUFx12f_ASAP7_75t_L    ;# at the tree

# SCAN ORDER
# Chains are ordered on the clock arrivals at FF, where hold is judged. A window of 1 ps let the
# distance pick a group that captured after its predecessor launched, and the slice's scan inputs
# then took twice the delay cells, so only groups of equal arrival count as tied.
set scan_order_corner FF
set scan_order_tie 0.0                ;# ps at FF
set scan_out_buffer BUFx2_ASAP7_75t_R

# HOLD
set hold_corner FF
set hold_margin 6                     ;# ps, what flat timing across the hierarchy loses in a block

# PORT HOLD
# Hold misses from input ports are mended at their endpoints when the endpoint's setup allows it.
set port_hold_cell BUFx2_ASAP7_75t_R
set port_hold_step 10                 ;# ps at FF that each cell is counted for
set port_hold_setup_cost 35           ;# ps at SS that each cell takes from setup
set port_hold_setup_margin 40         ;# ps at SS left at the endpoint

# GLOBAL ROUTE
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

# ROUTED ECO
# Hold is repaired again on extracted wires, to the margin of the placed repair.
set setup_corner SS
set eco_setup_margin 10               ;# ps, kept on the paths that the port buffers lengthen
set eco_hold_margin $hold_margin
set eco_max_slew 272                  ;# ps at SS, 85% of the Liberty limit, aim of the slew sizing
set eco_slew_rounds 2                 ;# sizing rounds on the same extracted wires

# FILL
# Each threshold flavour has fillers of its own, which the gaps between cells of that flavour take.
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# PORT BUFFERS
set port_buffer BUFx2_ASAP7_75t_R
# Outputs drive the top's wires, which reached 27 fF at tw_ack and took 438 ps from the slice's clock
# pin at SS behind a BUFx2 (closure20-2), so they get a stronger buffer.
set output_port_buffer BUFx6f_ASAP7_75t_R
set unbuffered_ports {clk}            ;# the tree's root buffer stands at the clock port

# SUPPLY FROM THE TOP
set top_strap_pitch 5.4               ;# the top's M7 straps of one net
set top_strap_offset 1.0

# THRESHOLD FLAVOURS
# RVT where there is slack, LVT and then SLVT on the paths short of the setup margin, in the route
# ECO on extracted wires. The SLVT share is held below the 35% limit with room for the repairs.
set flavour_setup_margin 10           ;# ps at SS
set flavour_rounds 3
set flavour_recover_margin 30         ;# ps at SS that a slower cell must keep
set flavour_max_slew 250              ;# ps at SS at a slower cell's output, below the Liberty limit of 320
set slvt_cap 0.30
