# CLOCKS
create_clock -name clk_core -period 833.3 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
# Scan is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# PORT ELECTRICAL
source [file join [file dirname [info script]] grid_tile.ports.sdc]

# PORT BUDGETS
# Each budget is the time that the top takes outside the port, derived in the plan from the top floorplan.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
foreach {ports budget} {
  {cand_valid cand_data*} 300
  {evd_valid evd_data*} 320
  {res_ready scan_in*} 200
  rst_core_n 160
} {
  set_input_delay {*}$outside -max $budget [get_ports $ports]
  set_input_delay {*}$outside -min 0 [get_ports $ports]
}
foreach {ports budget} {
  cand_ready 500
  evd_ready 480
  {res_valid res_data*} 380
  {sts_* scan_out*} 200
} {
  set_output_delay {*}$outside -max $budget [get_ports $ports]
  set_output_delay {*}$outside -min 0 [get_ports $ports]
}
