source [file join [file dirname [info script]] setup.tcl]
source [file join $repo flow common report.tcl]
source [file join $repo flow common ports.tcl]
source [file join $repo flow common clock_tree.tcl]
open_stage place

# SRAM CLOCK PINS
set macro_clocks [detach_macro_clocks clk]

# CLOCK TREE
# The tree is routed on M5, whose resistance is well below the platform's clock wire estimate.
# Its buffers are LVT, which cuts the insertion delay and with it the derated part of each path.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 30
set_propagated_clock [all_clocks]
attach_macro_clocks $macro_clocks

# SCAN CHAINS
set chains {0 1 2 3 4 5 6 7}
set heads [lmap chain $chains { port_net "scan_in\[$chain\]" }]
set outputs [lmap chain $chains { format {scan_out[%d]} $chain }]
restitch_scan_chains [clock_tree_registers [port_net clk_core]] $heads $outputs
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Port budgets count from the tree's mean arrival once it is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc [file join $repo constraints $design.func.sdc]

# REPAIR
# Hold is repaired with 10 ps in hand. The SRAM inputs need 50 ps at every corner, and flat timing
# across the hierarchy reads hold inside the partition up to 6 ps worse than the partition alone.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
buffer_bare_ports
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage clock
report_clock_skew > [file join $build_dir clock.skew.rpt]
save_stage clock
