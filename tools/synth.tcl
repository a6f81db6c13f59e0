set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set repo [file normalize [file join [file dirname [info script]] ..]]
source $repo/flow/common/libraries.tcl

set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells come first because the first Liberty file sets the units.
read_liberty -dont_use $dont_use_cells $cell_liberty(slow)
read_liberty $macro_liberty
if {[info exists ::env(BLOCK_LIBERTY)]} {
  foreach file $::env(BLOCK_LIBERTY) { read_liberty $file }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef

# DESIGN
read_rtl -top $design -language 1800-2017 -empty_blackboxes $::env(RTL_FILES)
foreach {name value} $::env(PARAMETERS) { read_rtl -parameter $name=$value }
foreach module $::env(BLACKBOXES) { read_rtl -blackbox $module }

# REGISTER POLICY
# Registers keep their names and polarity, and equal or constant ones stay, so that the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $tie_high -low $tie_low -per_port

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -effort high
report_results > $out_dir/synth.results.rpt
report_cell_usage > $out_dir/synth.cells.rpt
report_checks -path_count 20 > $out_dir/synth.paths.rpt
write_netlist $out_dir/synth.v
