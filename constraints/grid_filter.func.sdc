# CLOCKS
create_clock -name clk_core -period 833.3 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file view is typical only, so it takes twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT ELECTRICAL
source [file join [file dirname [info script]] grid_filter.ports.sdc]
source /opt/signoff/sdc.tcl

# SOURCE AND RESULT STREAMS
set core_outside [at_mean_arrival clk_core]
set stream_inputs [get_ports {src_valid src_data* res_ready}]
set stream_outputs [get_ports {src_ready res_valid res_data*}]
set_input_delay {*}$core_outside -max 330 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 330 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# EVIDENCE STREAM
set evidence_inputs [get_ports {evd_valid evd_data*}]
set_input_delay {*}$core_outside -max 420 $evidence_inputs
set_input_delay {*}$core_outside -min 0 $evidence_inputs
set_output_delay {*}$core_outside -max 420 [get_ports evd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports evd_ready]

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN PORTS
# scan_en is 0 in this mode, so the scan ports reach only deselected SI pins and drive no
# functional path. They carry a token budget here (10 ps outside the port), which keeps their paths
# timed without an exception. The shift mode holds them to their 5 ns budgets. Chain 15 holds
# the pclk flops and takes the pclk delays.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 10 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 10 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# Both resets are asynchronous inputs to two-stage synchronizers, bounded by one core period and free of hold.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock pclk [get_ports rst_apb_n]
set_max_delay 833.3 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]

# CLOCK CROSSINGS
# Every crossing between pclk and clk_core is a synchronized handshake, so its data is bounded by one core period and has no hold check.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
