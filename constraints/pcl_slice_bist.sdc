# CLOCKS
create_clock -name clk -period 769 [get_ports clk]

# MODE
# Memory BIST runs with test mode off.
set_case_analysis 0 [get_ports test_mode]
# Memory BIST holds the scan enable off.
set_case_analysis 0 [get_ports scan_en]
# Memory BIST mode holds the BIST enable on, so the controllers own the banks at speed.
set_case_analysis 1 [get_ports mbist_en]

source [file join [file dirname [info script]] pcl_slice_common.sdc]

# SCAN PORTS
# Nothing samples the chains outside scan shift, so they get 20% of the clock there, as the top's chains do.
set scan_budget [expr {0.20 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
