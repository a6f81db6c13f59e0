# Setup is worst at the slow corner and hold at the fast one.
proc report_stage {stage} {
  global build_dir
  set prefix [file join $build_dir $stage]
  report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} > $prefix.paths.rpt
  report_checks -path_delay max -corner slow -group_path_count 200 -format end > $prefix.ends.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 > $prefix.hold.rpt
  report_worst_slack -max > $prefix.summary.rpt
  report_tns -max >> $prefix.summary.rpt
  report_worst_slack -min >> $prefix.summary.rpt
  check_setup -verbose > $prefix.check_setup.rpt
  report_design_area > $prefix.area.rpt
  report_cell_usage > $prefix.cells.rpt
}

# AREA BY STEP
# Cell area as the floorplan counts it (taps, spares, clock and repair cells; no fillers, decaps or
# blocks), split by the name that each step gives its cells, one line a step in STAGE.area.csv.
proc account_area {stage step} {
  global build_dir
  set classes {hold clock skew repair other}
  foreach class $classes {
    set area($class) 0.0
    set count($class) 0
  }
  set block [ord::get_db_block]
  set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    if {[string match hold* $name]} {
      set class hold
    } elseif {[string match skew_buffer* $name]} {
      set class skew
    } elseif {[regexp {^(clkbuf|clkload|cts)} $name]} {
      set class clock
    } elseif {[regexp {^(rebuffer|load_slew|split|wire[0-9]|max_length|max_cap|clone|gate_clone)} $name]} {
      set class repair
    } else {
      set class other
    }
    set area($class) [expr {$area($class) + [$master getWidth] * [$master getHeight] / $unit / $unit}]
    incr count($class)
  }
  set file [file join $build_dir $stage.area.csv]
  set new [expr {![file exists $file] || $step eq "start"}]
  set channel [open $file [expr {$new ? "w" : "a"}]]
  if {$new} {
    puts $channel "step,[join [lmap class $classes { string cat ${class}_cells , ${class}_um2 }] ,]"
  }
  puts $channel "$step,[join [lmap class $classes { format %d,%.2f $count($class) $area($class) }] ,]"
  close $channel
}
