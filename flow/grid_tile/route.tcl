source [file join [file dirname [info script]] setup.tcl]
source [file join $repo flow common report.tcl]
source [file join $repo flow common ports.tcl]
source [file join $repo flow common routing.tcl]
set ::clock_tree_built 1
open_stage clock

# GLOBAL ROUTE
# The tree was estimated on M5, so clock nets keep to M4 to M6.
set_routing_layers -signal $signal_layers -clock M4-M6
global_route -congestion_report_file [file join $build_dir route.congestion.rpt]
estimate_parasitics -global_routing
report_stage groute

# REPAIR ON GLOBAL ROUTES
# Slew is repaired again on the global routes, whose detours lengthen the long scan and port
# wires, with a margin for what detailed routing adds.
global_route -start_incremental
repair_design -slew_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
buffer_bare_ports
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_stage repair
require_setup_within 15

# DETAILED ROUTE
detailed_route -output_drc [file join $build_dir route.drc.rpt] -verbose 1
save_stage route
report_router_violations [file join $build_dir route.drc.rpt]
