# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# MODE
# Memory BIST runs with test mode off, so the resets come from their synchronisers.
set_case_analysis 0 [get_ports test_mode]
# Memory BIST holds the scan enable off.
set_case_analysis 0 [get_ports scan_en]
# Memory BIST mode holds the BIST enable on, so the controllers own the macros at speed.
set_case_analysis 1 [get_ports mbist_en]

source [file join [file dirname [info script]] malinau_pcl_4k_common.sdc]

# SCAN PORTS
# Chains 0 to 7 each run through two slices and the core flops, and chain 8 holds the APB flops alone.
# Nothing samples the chains outside scan shift, so they get 20% of the clock there. That leaves the
# rest of the period for the wire from a chain's end in the spine to the scan pins on the south edge.
set core_scan_budget [expr {0.20 * $core_period}]
set apb_scan_budget [expr {0.20 * $apb_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$apb_clock -max $apb_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max $apb_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[8]}]
