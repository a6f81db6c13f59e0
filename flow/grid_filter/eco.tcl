source [file join [file dirname [info script]] setup.tcl]
source [file join $repo flow common report.tcl]
source [file join $repo flow common ports.tcl]
source [file join $repo flow common routing.tcl]
set ::clock_tree_built 1
open_stage route

# The routed database goes on as it is unless extracted timing shows a violation. It is saved
# before extraction, which drops the router's patches.
save_stage eco
file copy -force [file join $build_dir route.drc.rpt] [file join $build_dir eco.drc.rpt]
if {![extract_wires [file join $build_dir route.spef]]} {
  puts "eco: no extracted timing, nothing repaired"
  exit
}
report_stage extracted
if {[timing_met]} {
  puts "eco: timing met on extracted wires, nothing to repair"
  exit
}

# REPAIR ON THE ROUTED DATABASE
# Global-route estimates stand in for the changed nets, and only their wires are routed again.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
# The tool pads ends that meet hold narrowly by a share of the whole area, the partitions
# included, which would fill the spine with buffers. A margin just under zero turns that off.
repair_timing -hold -hold_margin -0.5
buffer_bare_ports
detailed_placement
global_route -end_incremental
route_in_detail [file join $build_dir eco.drc.rpt]
save_stage eco
report_router_violations [file join $build_dir eco.drc.rpt]

if {[extract_wires [file join $build_dir eco.spef]]} {
  report_stage eco
}
