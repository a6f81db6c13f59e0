source [file join [file dirname [info script]] setup.tcl]
source [file join $repo flow common report.tcl]
source [file join [file dirname [info script]] trees.tcl]
open_stage floorplan

# FIRST PLACEMENT
# A quick placement without timing gives the flops the places by which the chains are stitched.
# The pclk flops have a chain of their own, so that no chain crosses between the clocks.
global_placement -density 0.70 -skip_io

# SPARE CELLS
source [file join $repo flow common spares.tcl]

set apb_flops [scan_flops_of_clock pclk]
set core_flops [scan_flops_of_clock clk_core]
set stray [expr {[llength [scan_flops]] - [llength $apb_flops] - [llength $core_flops]}]
if {$stray != 0} {
  error "place: $stray scan flops are on neither clock"
}

# Top chain 4k + j enters partition k through its chains 2j and 2j + 1, and the top's own core
# flops follow the partition's output of chain 2j + 1. The RTL puts partition 3's chains 6 and 7
# behind its chain 5 on top chain 14, so chain 15 holds the pclk flops alone.
set block [ord::get_db_block]
set heads {}
for {set chain 0} {$chain < 15} {incr chain} {
  set partition [expr {$chain / 4}]
  set link [expr {$chain == 14 ? 7 : 2 * ($chain % 4) + 1}]
  lappend heads [output_net [$block findInst u_tile$partition] "scan_out\[$link\]"]
}
stitch_scan_chains $core_flops $heads [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { format {scan_out[%d]} $chain }]
stitch_scan_chains $apb_flops [list [port_net {scan_in[15]}]] {scan_out[15]}

# SCAN ENABLE TREES
# Built on the first placement, so that the timing-driven placement places their buffers.
build_fanout_tree scan_en
buffer_block_pins scan_mode

# TIMING-DRIVEN PLACEMENT
# The top's logic lies in a spine 43 um wide and 297 um tall, so its paths carry long wires. At
# normal effort, repair stopped 84 ps short on paths of deep logic and wire.
raise_placement_effort
global_placement -timing_driven -routability_driven -density 0.70 -skip_initial_place
account_area place start

# REPAIR
# scan_en is held by case analysis, so its net needs -case_ports to get the upper levels of its tree.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
account_area place design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
account_area place setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
