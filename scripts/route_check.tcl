set design $::env(DESIGN)
set stage $::env(STAGE)
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow $design setup.tcl]
source [file join $repo flow common routing.tcl]
set failures 0

# Rows of the pending list whose key is flow.LEVEL.CHECK let a known miss stand.
set pending {}
if {[file exists [file join $repo signoff pending]]} {
  set channel [open [file join $repo signoff pending]]
  foreach line [split [read $channel] \n] {
    lappend pending [lindex [split [string trim $line]] 0]
  }
  close $channel
}

proc result {check passed detail} {
  global design pending failures
  if {$passed} {
    puts "PASS    $design $check: $detail"
  } elseif {"flow.$design.$check" in $pending} {
    puts "PENDING $design $check: $detail"
  } else {
    puts "FAIL    $design $check: $detail"
    incr failures
  }
}

read_db [file join $build_dir $stage.odb]
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

# CONSTRAINTS
with_output_to_variable messages { read_constraints }
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing).*$} $messages]
result constraints [expr {$unmatched == 0}] "$unmatched constraints match nothing"

# MACROS
# Each lies inside the core, on the manufacturing grid, and apart from every other macro.
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || $x % $grid || $y % $grid || ![$inst isFixed]} {
    lappend illegal [$inst getName]
    continue
  }
  foreach other $macros {
    set far [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      lappend illegal [$inst getName]
      break
    }
  }
}
result macros [expr {[llength $illegal] == 0}] "[llength $macros] macros, [llength $illegal] illegal [lrange $illegal 0 4]"

# SUPPLIES
# Every supply pin is on a net of its own kind, and each supply net's shapes are joined.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr open_pins
    }
  }
}
set broken {}
foreach net {VDD VSS} {
  set fed_at_bumps [expr {[$block findBTerm $net] eq "NULL" ? "-dont_require_terminals" : ""}]
  if {[catch {check_power_grid -net $net {*}$fed_at_bumps}]} {
    lappend broken $net
  }
}
result supplies [expr {$open_pins == 0 && [llength $broken] == 0}] "$open_pins supply pins unconnected, grids broken: [expr {[llength $broken] ? $broken : "none"}]"

# ROUTING
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
result routing [expr {[llength $unrouted] == 0}] "[llength $unrouted] nets without wires [lrange $unrouted 0 4]"
set violations [report_router_violations [file join $build_dir $stage.drc.rpt]]
result drc [expr {$violations == 0 && [file exists [file join $build_dir $stage.drc.rpt]]}] "$violations router violations"

# TIMING
# Extracted wires, setup at the slow corner and hold at the fast one, and no endpoint left without a check.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set loose 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained -> loose
set names [lrange [regexp -all -inline -line {^\s+\S+$} $unconstrained] 0 2]
result endpoints [expr {[string trim $unconstrained] eq ""}] "$loose unconstrained endpoints [join [lmap name $names { string trim $name }]]"
if {[extract_wires [file join $build_dir $stage.check.spef]]} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  result slack [expr {$setup >= 0 && $hold >= 0}] [format "setup %.1f ps, hold %.1f ps" $setup $hold]
} else {
  result slack 0 "extraction refused the layout, no slack measured"
}

if {$failures} {
  puts "route check: $failures failed"
  exit 1
}
puts "route check: pass"
