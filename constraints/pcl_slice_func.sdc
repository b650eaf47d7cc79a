# CLOCKS
create_clock -name clk -period 769 [get_ports clk]

# MODE
# Functional mode holds the test inputs static.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds the scan enable off, so every flop captures its data input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds memory BIST off, so the banks serve lookups.
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] pcl_slice_common.sdc]

# SCAN PORTS
# Nothing samples the chains outside scan shift, so they get 20% of the clock there, as the top's chains do.
set scan_budget [expr {0.20 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
