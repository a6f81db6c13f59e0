source [file join [file dirname [info script]] setup.tcl]
source [file join $repo flow common report.tcl]
source [file join $repo flow common ports.tcl]
source [file join $repo flow common routing.tcl]
source [file join [file dirname [info script]] trees.tcl]
set ::clock_tree_built 1
open_stage clock
account_area route start

# ESTIMATES AND CURES
# Estimates on the global routes take the kit's extraction rules. With the platform's layer
# values alone they read the routed release 1.3 layout 8.5 ps worse in setup, and twice its
# negative slack, so the repair spent area on ends that met once extracted. The router's cures
# against switching neighbours are left out: no limit asks for them and sign-off does not time
# them, and at release 1.3 they took 4,323 buffers (422 um2) in the setup repair below.
estimate_by_extraction_rules
leave_out_noise_cures

# GLOBAL ROUTE
# The tree was estimated on M5, so clock nets keep to M4 to M7.
set_routing_layers -signal $signal_layers -clock M4-M7
global_route -congestion_report_file [file join $build_dir route.congestion.rpt]
estimate_parasitics -global_routing
report_stage groute

# REPAIR ON GLOBAL ROUTES
# Slew is not repaired again here. On the global routes that repair buffered some 5,000 nets that
# met their limits narrowly, all in the middle of the spine, and left over 20,000 router markers.
# Hold is repaired ahead of the setup repair as well as after it. The setup repair is undone
# whole where it leaves hold worse, and with the source port's hold misses of up to 10 ps that
# the tree stage leaves on these routes, one that had reached -16 ps was undone at -52 ps.
# Only the ends that miss are padded, with the kit's delay cells. Left to itself the tool keeps
# some 10 ps in hand at every end, and took 1,184 buffers for 7 ends that missed at release 1.3.
# The routed database is repaired to its margin on the extracted wires.
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*xp67*]
repair_hold_misses -0.5
account_area route hold
repair_timing -setup -setup_margin 5 -repair_tns 100
account_area route setup
repair_hold_misses -0.5
set_dont_use [get_lib_cells */HB*xp67*]
account_area route hold_after_setup
buffer_bare_ports
detailed_placement
account_area route ports
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_stage repair
# A top that misses setup on global routes is routed anyway, so that its wiring and its sign-off
# figures are known, and the ECO stage takes up what is left. The limit stops only a run that is
# far off.
require_setup_within 150

# DETAILED ROUTE
detailed_route -output_drc [file join $build_dir route.drc.rpt] -verbose 1
file copy -force [file join $build_dir route.drc.rpt] [file join $build_dir route.first.drc.rpt]
for {set round 1} {$round <= 3 && [report_router_violations [file join $build_dir route.drc.rpt]] > 0} {incr round} {
  reroute_router_markers [file join $build_dir route.drc.rpt]
}
save_stage route
report_router_violations [file join $build_dir route.drc.rpt]
