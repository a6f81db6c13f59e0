# One corner a session: with several corners loaded, the fast view would take the slow clock-to-output.
set corners [list $::env(CORNER)]
set ::ideal_port_drivers 1
source [file join [file dirname [info script]] setup.tcl]
open_stage $::env(VIEW_STAGE)
estimate_parasitics -placement
write_timing_model -corner $::env(CORNER) [file join $build_dir ${design}_$::env(CORNER).lib]
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $build_dir $design.lef]
}
