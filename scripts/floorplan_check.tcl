set design $::env(DESIGN)
set stage_db $::env(STAGE_DB)
set stage_name $::env(STAGE_NAME)
read_db $stage_db
set block [ord::get_db_block]
set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

proc finish {} {
  global failures stage_name
  if {[llength $failures]} {
    puts "floorplan check ($stage_name): [llength $failures] failures"
    exit 1
  }
  puts "floorplan check ($stage_name): pass"
  exit 0
}

# UTILIZATION
# Cell area (taps, spares, clock and repair cells; no fillers or decaps) over the rows that are
# left once macros and their halos are cut out, less the rows under channel blockages.
set target [dict get {grid_tile 62.0 grid_filter 64.0} $design]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
  }
}
set row_area 0.0
set blocked_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / $unit / $unit}]
  foreach blockage [$block getBlockages] {
    set other [$blockage getBBox]
    set dx [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
    set dy [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
    if {$dx > 0 && $dy > 0} {
      set blocked_area [expr {$blocked_area + $dx * $dy / $unit / $unit}]
    }
  }
}
set utilization [expr {100.0 * $cell_area / ($row_area - $blocked_area)}]
puts [format "utilization %s %.2f%% (cells %.0f um2, placeable %.0f um2, target %.0f%%)" $stage_name $utilization $cell_area [expr {$row_area - $blocked_area}] $target]
if {$utilization > $target} {
  fail [format "utilization %s %.2f%% over the target of %.0f%%" $stage_name $utilization $target]
}

# The other checks hold for the placed database, and later stages keep its macros, pins and chains.
if {$stage_name ne "placed"} {
  finish
}

# MACRO ORIENTATION
set expected [dict create]
if {$design eq "grid_tile"} {
  foreach inst [$block getInsts] {
    if {[regexp {bank_b(\d)_k(\d)} [$inst getName] -> buffer bank] && [[$inst getMaster] isBlock]} {
      dict set expected [$inst getName] [lindex {{MY R0} {R180 MX}} $buffer [expr {$bank % 2}]]
    }
  }
  if {[dict size $expected] != 16} {
    fail "[dict size $expected] bin banks found, 16 expected"
  }
} else {
  dict set expected u_tile0 R0
  dict set expected u_tile1 MY
  dict set expected u_tile2 MX
  dict set expected u_tile3 R180
}
dict for {name orientation} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name missing"
  } elseif {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], $orientation expected"
  }
}

# CHANNELS
# Pin channels between facing banks in the partition, and the channel between the partitions and
# the north margin at the top, are at most 12 um. The spine is placement area, not a channel.
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {$design eq "grid_filter" && [$master getName] ne "grid_tile"} {
    continue
  }
  set nearest ""
  foreach other $macros {
    set far [$other getBBox]
    if {[$other getMaster] ne $master} {
      continue
    }
    if {$design eq "grid_tile" && [$far xMin] >= [$box xMax] && [$far yMin] < [$box yMax] && [$far yMax] > [$box yMin]} {
      set gap [expr {([$far xMin] - [$box xMax]) / $unit}]
    } elseif {$design eq "grid_filter" && [$far yMin] >= [$box yMax] && [$far xMin] < [$box xMax] && [$far xMax] > [$box xMin]} {
      set gap [expr {([$far yMin] - [$box yMax]) / $unit}]
    } else {
      continue
    }
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
    }
  }
  if {$nearest ne "" && $nearest > 12.0} {
    fail "[$inst getName] leaves a channel of [format %.2f $nearest] um to its neighbour"
  }
  if {$design eq "grid_filter" && [$box yMax] < [$core yMax] - 12.0 * $unit && [$box yMin] > [$core yMin] + 12.0 * $unit} {
    fail "[$inst getName] leaves a margin over 12 um to the core edge"
  }
}

# PORT SIDES
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set name [$bterm getName]
  if {$design eq "grid_tile"} {
    set side_ok [expr {[$box xMax] == [$die xMax]}]
  } elseif {[regexp {^(src|res|evd)_} $name]} {
    set side_ok [expr {[$box yMax] == [$die yMax]}]
  } else {
    set side_ok [expr {[$box xMin] == [$die xMin]}]
  }
  if {!$side_ok} {
    fail "port $name is on the wrong edge"
  }
}

# SCAN CHAINS
# Every flop is a scan flop with its scan input driven, and every scan output port is driven.
set plain 0
set open 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    incr plain
  }
  if {[string match SDFH* $name] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
set chains [dict get {grid_tile 8 grid_filter 16} $design]
set driven 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    incr driven
  }
}
puts "scan: $plain plain flops, $open open scan inputs, $driven of $chains chain outputs driven"
if {$plain || $open || $driven != $chains} {
  fail "scan chains incomplete"
}

finish
