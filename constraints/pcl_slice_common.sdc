# CLOCK UNCERTAINTY
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# PORT DRIVERS AND LOADS
# Timing views of the slice are written with skip_port_drivers set, since a view counts the driver into every arc.
if {![info exists ::skip_port_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have a typical view only, which every corner uses, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PORT BUDGETS
# Each budget is the top's share of the 833 ps period, taken from its pipeline at SS.
# dsp_* leave the top's record registers at edge 9 and pass a five-input AND and about 100 um of the spine
# into the dispatch FIFO at edge 10 (clock to output 60, AND 50, wire 100, so about 210 ps), and tw_* take
# the same way without the AND. hit_ready, mbist_en and mbist_inject come from top registers near the slice
# (about 140 ps), and rst_n from the reset synchroniser through a tree across the die (about 250 ps).
# Every output leaves a slice register, and the top registers it after up to 100 um of wire and a load
# multiplexer (about 135 ps, the hit stream at edge 19). The top's share is 1.6 to 3 times its path, and
# the slice keeps at least 383 ps of each period.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set dispatch_inputs [get_ports {dsp_valid dsp_pos[*] dsp_summary[*] dsp_pointer[*]}]
set_input_delay {*}$core_clock -max 450 $dispatch_inputs
set_input_delay {*}$core_clock -min 0 $dispatch_inputs

set table_inputs [get_ports {tw_valid tw_write tw_bank[*] tw_addr[*] tw_wdata[*]}]
set_input_delay {*}$core_clock -max 450 $table_inputs
set_input_delay {*}$core_clock -min 0 $table_inputs

set near_inputs [get_ports {hit_ready mbist_en mbist_inject[*]}]
set_input_delay {*}$core_clock -max 300 $near_inputs
set_input_delay {*}$core_clock -min 0 $near_inputs

set_input_delay {*}$core_clock -max 400 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

set slice_outputs [get_ports {dsp_credit hit_valid hit_rule[*] hit_any hit_last tw_ack tw_rdata[*] stat_extra mbist_done mbist_fail}]
set_output_delay {*}$core_clock -max 400 $slice_outputs
set_output_delay {*}$core_clock -min 0 $slice_outputs
