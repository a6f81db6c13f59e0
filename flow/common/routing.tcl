# Detailed routing is worth its time only when the global routes leave setup nearly met.
proc require_setup_within {limit} {
  set worst [sta::worst_slack -max]
  if {$worst < -$limit} {
    error "route: setup slack [format %.1f $worst] ps on global routes, beyond the $limit ps that detailed routing may recover"
  }
}

# Markers left by the router, counted from its report.
proc report_router_violations {report} {
  set count 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      if {[string match -nocase "*violation type*" $line]} {
        incr count
      }
    }
    close $channel
  }
  puts "route: $count router violations"
  return $count
}

# An incremental detailed route can stop on a pin that it finds no way into (DRT-1231), also on
# nets that the edit never touched. The wires of the nets that the message names are then taken
# out, and the route runs once more.
proc route_in_detail {report} {
  if {![catch {detailed_route -output_drc $report -verbose 1} message]} {
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set block [ord::get_db_block]
  set cleared 0
  foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
    set net [$block findNet $word]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "route: wires of $cleared nets named by the router cleared, routing again"
  detailed_route -output_drc $report -verbose 1
}

# Any violation of setup at the slow corner or hold at the fast one, on extracted wires.
proc timing_met {} {
  expr {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0}
}

# The timer takes the extracted wires through a SPEF, which every corner reads. Extraction
# refuses a layout with shorts, and the stage then goes on without extracted timing, so that
# the database still reaches the checks that report the shorts.
proc extract_wires {spef} {
  global platform_dir corners
  if {[catch {extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]} message]} {
    puts "extraction: refused, $message"
    return 0
  }
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  return 1
}
