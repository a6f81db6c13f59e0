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
# wires, with a margin for what detailed routing adds. The timer gives no slew to the nets that
# case analysis holds constant, where the sign-off still reads one, so the scan enable's tree is
# repaired with its case taken off.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells */HB*xp67*]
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
