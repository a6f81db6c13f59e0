# One corner a session: with several corners loaded, the fast view would take the slow clock-to-output.
set corners [list $::env(CORNER)]
set ::ideal_port_drivers 1
# Behind the tree the clock is propagated and the port budgets count from its mean arrival.
set ::clock_tree_built [expr {$::env(VIEW_STAGE) ne "place"}]
source [file join [file dirname [info script]] setup.tcl]
open_stage $::env(VIEW_STAGE)
if {$::env(VIEW_STAGE) eq "final"} {
  read_spef [file join $build_dir final.spef]
} else {
  estimate_parasitics -placement
}
write_timing_model -corner $::env(CORNER) [file join $build_dir ${design}_$::env(CORNER).lib]
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $build_dir $design.lef]
}
