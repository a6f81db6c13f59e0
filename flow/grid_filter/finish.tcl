source [file join [file dirname [info script]] setup.tcl]
source [file join $repo flow common report.tcl]
source [file join $repo flow common routing.tcl]
set ::clock_tree_built 1
open_stage eco
account_area final start

# FILLERS
# Plain fillers only, because decaps laid after routing can break spacing to the wires.
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
check_placement -verbose

# FINAL DATABASE
# Saved before extraction, which drops the router's patches.
save_stage final
write_verilog [file join $build_dir final.v]
write_sdc [file join $build_dir final.sdc]

# PARASITICS AND REPORTS
# One extraction serves both corners, and each corner reads it back so that hold at the fast
# corner is timed on the same wires as sign-off.
if {[extract_wires [file join $build_dir final.spef]]} {
  report_stage final
  report_clock_skew > [file join $build_dir final.skew.rpt]
  report_clock_skew -hold >> [file join $build_dir final.skew.rpt]
}

# SUPPLY GRID
# The platform gives M8 and M9 no resistance, which stops any drop analysis of the mesh, so they
# take the extraction rules' values. The top has no supply pins, because it is fed at the bumps.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals
