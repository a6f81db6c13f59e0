set repo [file normalize [file join [file dirname [info script]] .. ..]]
source $repo/flow/common/libraries.tcl
set build_dir [file normalize $::env(BUILD_DIR)]
set_thread_count $::env(THREADS)

# CORNERS
# A session that writes one corner's view sets corners beforehand.
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_liberty($corner)
  read_liberty -corner $corner $macro_liberty
  foreach block $blocks {
    read_liberty -corner $corner [file join $repo build $block ${block}_$corner.lib]
  }
}

# Physical libraries, for the first stage only; later stages take them from the database.
proc read_physical_libraries {} {
  global tech_lef cell_lef macro_lef blocks repo
  read_lef $tech_lef
  foreach file $cell_lef { read_lef $file }
  foreach file $macro_lef { read_lef $file }
  foreach block $blocks { read_lef [file join $repo build $block $block.lef] }
}

# REPAIR SETTINGS
# OpenROAD's own behaviour; the layout tool's hooks, where given, replace these.
proc estimate_by_extraction_rules {} {}
proc leave_out_noise_cures {} {}
proc raise_placement_effort {} {}
proc repair_hold_misses {margin} {
  repair_timing -hold -hold_margin $margin
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

proc read_constraints {} {
  global repo design platform_dir dont_use_cells
  read_sdc [file join $repo constraints $design.func.sdc]
  source [file join $platform_dir setRC.tcl]
  set_dont_use $dont_use_cells
}

proc open_stage {stage} {
  global build_dir
  read_db [file join $build_dir $stage.odb]
  read_constraints
}

proc save_stage {stage} {
  global build_dir
  write_db [file join $build_dir $stage.odb]
  write_def [file join $build_dir $stage.def]
}
