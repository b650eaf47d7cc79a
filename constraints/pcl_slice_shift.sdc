# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

# MODE
# Scan shift runs in test mode.
set_case_analysis 1 [get_ports test_mode]
# Scan shift holds the scan enable on, so every flop captures its scan input.
set_case_analysis 1 [get_ports scan_en]
# Scan shift holds memory BIST off.
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] pcl_slice_common.sdc]

# SCAN PORTS
# The chains continue in the top's chains, which give them 45% of the shift clock in each direction.
set scan_budget [expr {0.45 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
