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
# Each budget is the top's share of the 769 ps period, counted from the slice's mean register arrival.
# They come from flat timing of the whole hierarchy at SS (run record of the 1.3 GHz trial): the top's
# share and the slice's need at each port, with what the period leaves over split evenly between them.
# The shift mode keeps the same values against its 10 ns clock.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set dispatch_inputs [get_ports {dsp_valid dsp_pos[*] dsp_summary[*] dsp_pointer[*]}]
set_input_delay {*}$core_clock -max 380 $dispatch_inputs
set_input_delay {*}$core_clock -min 0 $dispatch_inputs

set_input_delay {*}$core_clock -max 360 [get_ports tw_valid]
set_input_delay {*}$core_clock -min 0 [get_ports tw_valid]
set table_inputs [get_ports {tw_write tw_bank[*] tw_addr[*] tw_wdata[*]}]
set_input_delay {*}$core_clock -max 450 $table_inputs
set_input_delay {*}$core_clock -min 0 $table_inputs

set_input_delay {*}$core_clock -max 260 [get_ports hit_ready]
set_input_delay {*}$core_clock -min 0 [get_ports hit_ready]

set bist_inputs [get_ports {mbist_en mbist_inject[*]}]
set_input_delay {*}$core_clock -max 400 $bist_inputs
set_input_delay {*}$core_clock -min 0 $bist_inputs

set_input_delay {*}$core_clock -max 350 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

set lookup_outputs [get_ports {hit_rule[*] hit_any hit_last}]
set_output_delay {*}$core_clock -max 360 $lookup_outputs
set_output_delay {*}$core_clock -min 0 $lookup_outputs

set stream_outputs [get_ports {hit_valid stat_extra}]
set_output_delay {*}$core_clock -max 470 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

set_output_delay {*}$core_clock -max 500 [get_ports dsp_credit]
set_output_delay {*}$core_clock -min 0 [get_ports dsp_credit]

set answer_outputs [get_ports {tw_ack tw_rdata[*]}]
set_output_delay {*}$core_clock -max 500 $answer_outputs
set_output_delay {*}$core_clock -min 0 $answer_outputs

set bist_outputs [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_clock -max 430 $bist_outputs
set_output_delay {*}$core_clock -min 0 $bist_outputs
