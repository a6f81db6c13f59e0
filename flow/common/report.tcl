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
