# Centre of a list of pins, in microns.
proc pins_centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [sta::pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  list [expr {1e6 * $sum_x / $count}] [expr {1e6 * $sum_y / $count}]
}

# FANOUT TREES OF HELD PORTS
# scan_en reaches some 11,000 pins and is held by case analysis, so no timing repair sizes its
# tree. Buffers placed on placement estimates left up to 0.68 ns of slew on the routed wires, so
# the tree is built here from short nets: the loads are cut into clusters of at most leaf_size
# pins within squares of pitch um, each cluster gets a buffer at its centre, and the buffers are
# clustered again in squares three times as wide, at most eight to a buffer, until the port
# drives no more than that.
proc build_fanout_tree {port {leaf_size 16} {pitch 12.0}} {
  set size $leaf_size
  set master BUFx4f_ASAP7_75t_R
  set level 0
  while {1} {
    set loads [port_loads $port]
    if {[llength $loads] <= $size} {
      break
    }
    set bins [dict create]
    foreach pin $loads {
      lassign [sta::pin_location $pin] x y
      dict lappend bins "[expr {int(1e6 * $x / $pitch)}] [expr {int(1e6 * $y / $pitch)}]" [list [expr {1e6 * $x}] $pin]
    }
    set added 0
    dict for {bin members} $bins {
      set members [lmap item [lsort -real -index 0 $members] { lindex $item 1 }]
      set groups [expr {([llength $members] + $size - 1) / $size}]
      for {set group 0} {$group < $groups} {incr group} {
        set pins [lrange $members [expr {$group * [llength $members] / $groups}] [expr {($group + 1) * [llength $members] / $groups - 1}]]
        insert_buffer -buffer_cell $master -load_pins $pins -location [pins_centre $pins] \
          -buffer_name ${port}_tree_$level -net_name ${port}_tree_$level
        incr added
      }
    }
    puts "tree: $port level $level, $added buffers for [llength $loads] loads"
    set size 8
    set master BUFx12f_ASAP7_75t_R
    set pitch [expr {3 * $pitch}]
    incr level
  }
}

proc port_loads {port} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]]] {
    if {[sta::pin_direction $pin] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

# A port that only feeds the partitions (scan_mode) reaches their pins in the middle of the
# spine some 300 um from the west edge. Sized on placement estimates, that wire broke the slew
# limit once routed, so each partition pin gets a buffer at the pin, one buffer joins them, and
# repeaters stand every step um on the way back to the port, first along the spine and then
# along the channel that the port enters. The cells are kept from later repairs.
proc buffer_block_pins {port {step 50.0} {buffer_master BUFx4f_ASAP7_75t_R}} {
  set block [ord::get_db_block]
  set kept {}
  foreach pin [port_loads $port] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      lappend kept [insert_buffer -buffer_cell $buffer_master -load_pins [list $pin] -location [pins_centre [list $pin]] \
        -buffer_name ${port}_block -net_name ${port}_block]
    }
  }
  set loads [port_loads $port]
  lassign [pins_centre $loads] x y
  set driven [insert_buffer -buffer_cell $buffer_master -load_pins $loads -location [list $x $y] \
    -buffer_name ${port}_join -net_name ${port}_join]
  lappend kept $driven
  set box [[$block findBTerm $port] getBBox]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  set points {}
  for {set rise [expr {$step}]} {$rise < abs($y - $port_y)} {set rise [expr {$rise + $step}]} {
    lappend points [list $x [expr {$y > $port_y ? $y - $rise : $y + $rise}]]
  }
  set left [expr {$step - fmod(abs($y - $port_y), $step)}]
  for {set run $left} {$run < abs($x - $port_x)} {set run [expr {$run + $step}]} {
    lappend points [list [expr {$x > $port_x ? $x - $run : $x + $run}] $port_y]
  }
  foreach point $points {
    set input [get_pins -of_objects $driven -filter "direction == input"]
    set driven [insert_buffer -buffer_cell $buffer_master -load_pins [list $input] -location $point \
      -buffer_name ${port}_repeater -net_name ${port}_repeater]
    lappend kept $driven
  }
  set_dont_touch $kept
  puts "tree: $port reaches [llength $loads] partition pins through [llength $kept] buffers"
}

# SLEW MISSES
# Loads over their slew limit get a buffer beside them, one for the loads of each net, and a
# buffer that drives such a net is made the strongest of its kind, since such nets were seen to
# run 100 um over the spine. Repair of the whole design would also buffer several hundred long
# nets that break no limit.
proc buffer_slew_misses {report {buffer_master BUFx4f_ASAP7_75t_R} {driver_master BUFx12f_ASAP7_75t_R}} {
  report_check_types -max_slew -violators > $report
  set loads [dict create]
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [sta::pin_direction $pin] ne "input"} {
      continue
    }
    dict lappend loads [get_full_name [get_nets -of_objects $pin]] $name
  }
  close $channel
  set upsized 0
  dict for {net names} $loads {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] == 1} {
      set inst [get_cells -of_objects $driver]
      set master [get_property $inst ref_name]
      if {[string match BUF* $master] && $master ne $driver_master} {
        replace_cell [get_full_name $inst] $driver_master
        incr upsized
      }
    }
    set pins [get_pins [lsort -unique $names]]
    insert_buffer -buffer_cell $buffer_master -load_pins $pins -location [pins_centre $pins] \
      -buffer_name slew_buffer -net_name slew_net
  }
  puts "eco: [dict size $loads] nets with slew misses buffered at their loads, $upsized drivers made stronger"
}

# ROUTER MARKERS
# Nets and instances named by the markers of a router report, one list a marker.
proc router_markers {report} {
  set markers {}
  if {![file exists $report]} {
    return $markers
  }
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {violation type:\s*(.*)$} $line -> type]} {
      lappend markers [dict create type [string trim $type] nets {} insts {} layer {}]
    } elseif {[regexp {srcs:\s*(.*)$} $line -> sources]} {
      set marker [lindex $markers end]
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          dict lappend marker nets $name
        } elseif {[regexp {^inst:(.*)$} $source -> name]} {
          dict lappend marker insts $name
        }
      }
      lset markers end $marker
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      set marker [lindex $markers end]
      dict set marker box [list $x1 $y1 $x2 $y2]
      dict set marker layer $layer
      lset markers end $marker
    }
  }
  close $channel
  return $markers
}

# The signal nets of the markers lose their wires and are routed again. Where a marker lies on a
# macro pin, the layer above is obstructed over that pin first, so that the pin is entered along
# its own layer. A via dropped from above beside a register file's M4 pin has an M4 enclosure that
# reaches the end of the supply rail next to the pin.
proc reroute_router_markers {report} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set unit [$tech getDbUnitsPerMicron]
  set nets {}
  set pins {}
  foreach marker [router_markers $report] {
    set signal {}
    foreach name [dict get $marker nets] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend signal $net
      }
    }
    foreach net $signal {
      if {$net ni $nets} {
        lappend nets $net
      }
    }
    set layer [$tech findLayer [dict get $marker layer]]
    if {$layer eq "NULL"} {
      continue
    }
    set above [$layer getUpperLayer]
    while {$above ne "NULL" && [$above getType] ne "ROUTING"} {
      set above [$above getUpperLayer]
    }
    foreach name [dict get $marker insts] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![[$inst getMaster] isBlock] || $above eq "NULL"} {
        continue
      }
      set margin [expr {2 * [$above getPitch]}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ni $signal || $iterm in $pins} {
          continue
        }
        lappend pins $iterm
        foreach shape [$iterm getGeometries] {
          lassign $shape shape_layer box
          if {[$shape_layer getName] ne [$layer getName]} {
            continue
          }
          set region [list [expr {double([$box xMin] - $margin) / $unit}] [expr {double([$box yMin] - $margin) / $unit}] \
            [expr {double([$box xMax] + $margin) / $unit}] [expr {double([$box yMax] + $margin) / $unit}]]
          create_obstruction -region $region -layer [$above getName]
          puts "route: [$above getName] obstructed over [$inst getName]/[[$iterm getMTerm] getName] at $region"
        }
      }
    }
  }
  if {[llength $nets] == 0} {
    return 0
  }
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "route: [llength $nets] nets of the markers routed again ([lmap net $nets { $net getName }]), [llength $pins] pins obstructed above"
  detailed_route -output_drc $report -verbose 1
  return [llength $nets]
}

# CLOCK ARRIVALS AT REGISTERS
# The latency of each rising-edge register of a clock at one corner, midway between its early and
# late arrival, as the port budgets take it. Macros and clock gates are no sinks of the tree.
proc register_clock_arrivals {clock corner} {
  set arrivals [dict create]
  set head "([get_name [get_clocks $clock]] ^) r "
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no arrival of $clock at [get_full_name $pin] ($corner)"
    }
    dict set arrivals $pin [expr {($early + $late) / 2.0}]
  }
  return $arrivals
}
