source [file join [file dirname [info script]] setup.tcl]
source [file join $repo flow common report.tcl]
source [file join $repo flow common ports.tcl]
source [file join $repo flow common clock_tree.tcl]
open_stage place
account_area clock start

# FIFO CLOCK PINS
set macro_clocks [detach_macro_clocks {wclk rclk}]

# CLOCK TREE
# The tree is routed on M5, whose resistance is well below the platform's clock wire estimate.
# Its buffers are LVT, which cuts the insertion delay and with it the derated part of each path.
# The partitions' clock pins are sinks with the insertion delay of their timing views, so the
# tree reaches them that much ahead of the top's registers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 30
set_propagated_clock [all_clocks]
attach_macro_clocks $macro_clocks
account_area clock tree

# SCAN CHAINS
# The same chains as at placement: top chain 4k + j follows partition k's chain 2j + 1, chain 14
# follows partition 3's chain 7, and chain 15 holds the pclk flops.
set block [ord::get_db_block]
set heads {}
for {set chain 0} {$chain < 15} {incr chain} {
  set partition [expr {$chain / 4}]
  set link [expr {$chain == 14 ? 7 : 2 * ($chain % 4) + 1}]
  lappend heads [output_net [$block findInst u_tile$partition] "scan_out\[$link\]"]
}
set outputs [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { format {scan_out[%d]} $chain }]
restitch_scan_chains [clock_tree_registers [port_net clk_core]] $heads $outputs
restitch_scan_chains [clock_tree_registers [port_net pclk]] [list [port_net {scan_in[15]}]] {scan_out[15]}
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
account_area clock design

# Port budgets count from the tree's mean arrival once it is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc [file join $repo constraints $design.func.sdc]
estimate_parasitics -placement
delay_clock_root pclk clk_core
read_sdc [file join $repo constraints $design.func.sdc]

# REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
account_area clock setup
# Hold is repaired with the kit's delay cells, which the list of cells kept out bars together with
# every other xp67 cell. One of them stands for three or four buffers, which keeps the padding of
# the partitions' result inputs out of the rows in the middle of the spine.
unset_dont_use [get_lib_cells */HB*xp67*]
# Only ends that miss are padded. Placement estimates put the source port's registers up to
# 80 ps behind the tree's mean, twice what the routed tree gives, so what the tool keeps in hand
# at ends that meet would be spent on estimates that routing does not bear out.
repair_hold_misses -0.5
set_dont_use [get_lib_cells */HB*xp67*]
account_area clock hold
buffer_bare_ports
# A new port buffer can drive a long wire, such as scan_mode's to the four partitions.
repair_design -case_ports
detailed_placement
check_placement -verbose
account_area clock ports

estimate_parasitics -placement
report_stage clock
report_clock_skew > [file join $build_dir clock.skew.rpt]
save_stage clock
