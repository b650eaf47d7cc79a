# CLOCK UNCERTAINTY
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tree and record macros have a typical view only, which every corner uses, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]
set core_period [get_property [get_clocks clk] period]
set apb_period [get_property [get_clocks pclk] period]

# KEY LINK
set key_inputs [get_ports {key_valid key_data[*] key_tag[*]}]
set_input_delay {*}$core_clock -max 330 $key_inputs
set_input_delay {*}$core_clock -min 0 $key_inputs
set_output_delay {*}$core_clock -max 330 [get_ports key_ready]
set_output_delay {*}$core_clock -min 0 [get_ports key_ready]

# MATCH STREAM
set match_outputs [get_ports {match_valid match_tag[*] match_rule[*] match_hit match_last}]
set_input_delay {*}$core_clock -max 420 [get_ports match_ready]
set_input_delay {*}$core_clock -min 0 [get_ports match_ready]
set_output_delay {*}$core_clock -max 420 $match_outputs
set_output_delay {*}$core_clock -min 0 $match_outputs

# APB
set apb_budget [expr {0.45 * $apb_period}]
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_clock -max $apb_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max $apb_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# BIST STATUS
# The status pins share the south edge with the test pins and get the same 45% of their clock.
set bist_budget [expr {0.45 * $core_period}]
set bist_outputs [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_clock -max $bist_budget $bist_outputs
set_output_delay {*}$core_clock -min 0 $bist_outputs

# CLOCK CROSSINGS
# Table commands cross from APB to the core by a toggle synchroniser with held data, which one core period bounds.
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between the unrelated clocks means nothing, since the synchroniser takes the data only once it has settled.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Read data and counter snapshots cross back by the same handshake, so one core period bounds them too.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The APB side samples the held data only after its synchroniser, so no hold applies across the clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ASYNCHRONOUS INPUTS
# Each reset enters its own synchronisers, which must see the pin within one core period.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The resets assert at any time and release through the synchronisers, so they have no hold requirement.
set_false_path -hold -from [get_ports {rst_n presetn}]
# test_mode, scan_en and mbist_en are held by case analysis in every mode, so no path starts at them to bound.
