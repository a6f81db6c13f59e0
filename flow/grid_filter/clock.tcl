source [file join [file dirname [info script]] setup.tcl]
source [file join $repo flow common report.tcl]
open_stage place

# CLOCK TREE
# The tree is routed on M5, whose resistance is well below the platform's clock wire estimate.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -max_skew 30
set_propagated_clock [all_clocks]

# Port budgets count from the tree's mean arrival once it is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc [file join $repo constraints $design.func.sdc]

# REPAIR
# The SRAM inputs need about 50 ps of hold at every corner, so hold is repaired with a small margin.
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 5 -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage clock
report_clock_skew > [file join $build_dir clock.skew.rpt]
save_stage clock
