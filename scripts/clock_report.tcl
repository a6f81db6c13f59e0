set repo [file normalize [file join [file dirname [info script]] ..]]
set design $::env(DESIGN)
set corner $::env(CORNER)

proc fail {message} {
  puts "clock report $::design $::corner: FAIL, $message"
  exit 1
}

# CORNER AND INPUTS
# One corner a session, so that every arrival below belongs to it.
if {$corner ni {slow fast}} {
  fail "corner '$corner' is neither slow nor fast"
}
if {![file exists [file join $repo flow $design setup.tcl]]} {
  fail "no level $design"
}
set corners [list $corner]
set ::clock_tree_built 1
source [file join $repo flow $design setup.tcl]
set report_dir [file join $build_dir clock_report]
set inputs [list [file join $build_dir final.odb] [file join $build_dir final.spef]]
foreach block $blocks {
  lappend inputs [file join $repo build $block ${block}_$corner.lib]
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
file mkdir $report_dir
set prefix [file join $report_dir $corner]

# DATABASE
open_stage final
read_spef [file join $build_dir final.spef]

# CLOCKS AND PERIOD
set clocks [expr {$design eq "grid_filter" ? {clk_core pclk} : {clk_core}}]
set period [get_property [get_clocks clk_core] period]
set port_limit [expr {max(0.05 * $period, 30.0)}]
set channel [open $prefix.clock.rpt w]

proc note {line} {
  puts $::channel $line
  puts "clock report $::design $::corner $line"
}

# Early and late clock arrival at a pin, or a failure where the clock does not reach it.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

# REGISTERS
# Macros, partitions and clock gates are left out, as in the port budgets' mean.
foreach clock $clocks {
  set registers {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property [get_property $cell liberty_cell] name] in $blocks} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} {
      continue
    }
    dict set registers [get_full_name $pin] [arrival $pin]
  }
  if {![dict size $registers]} {
    fail "no register on $clock"
  }
  set middles [lmap {name times} $registers { expr {([lindex $times 0] + [lindex $times 1]) / 2} }]
  set mean($clock) [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set earliest [tcl::mathfunc::min {*}[lmap {name times} $registers { lindex $times 0 }]]
  set latest [tcl::mathfunc::max {*}[lmap {name times} $registers { lindex $times 1 }]]
  note [format "%s: %d registers, insertion delay min %.1f mean %.1f max %.1f ps" \
    $clock [dict size $registers] $earliest $mean($clock) $latest]

  # SKEW
  foreach check {setup hold} {
    report_clock_skew -$check -clock $clock -digits 2 > $prefix.$clock.$check.skew.rpt
    set skew_channel [open $prefix.$clock.$check.skew.rpt]
    set text [read $skew_channel]
    close $skew_channel
    if {![regexp "(\\S+) $check skew" $text -> skew]
        || ![regexp {source latency (\S+)} $text -> source]
        || ![regexp {target latency (\S+)} $text -> target]} {
      fail "no $check skew of $clock in $prefix.$clock.$check.skew.rpt"
    }
    note [format "%s: %s skew %.1f ps, from %s to %s" $clock $check $skew $source $target]
  }

  # PORT REGISTERS
  # Registers that a data port reaches, or that reach an output port, against the mean of all.
  set port_cells [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  set worst_gap 0.0
  set worst_pin ""
  set seen {}
  foreach cell $port_cells {
    if {[get_full_name $cell] eq ""} continue
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
      set name [get_full_name $pin]
      if {![dict exists $registers $name] || [dict exists $seen $name]} continue
      dict set seen $name 1
      lassign [dict get $registers $name] early late
      set gap [expr {($early + $late) / 2 - $mean($clock)}]
      if {abs($gap) >= abs($worst_gap)} {
        set worst_gap $gap
        set worst_pin $name
      }
    }
  }
  if {![dict size $seen]} {
    fail "no port register on $clock"
  }
  note [format "%s: %d port registers, widest %+.1f ps from the mean at %s (limit %.1f ps)" \
    $clock [dict size $seen] $worst_gap $worst_pin $port_limit]
}

# PARTITIONS
# The partition's view gives its own clock tree as a table over the slew at its clock pin.
proc view_table {library kind} {
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
  if {![regexp $pattern $library -> template values]} {
    fail "no $kind clock tree path in the partition's view"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
  if {![regexp $pattern $library -> index]} {
    fail "no table template $template in the partition's view"
  }
  list [split $index ,] [split $values ,]
}

proc interpolate {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  set i 0
  while {$i < $last - 1 && $slew > [lindex $index $i+1]} {
    incr i
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

foreach block $blocks {
  set library_channel [open [file join $repo build $block ${block}_$corner.lib]]
  set library [read $library_channel]
  close $library_channel
  set inner_early [view_table $library min]
  set inner_late [view_table $library max]
  set instances [get_cells -quiet -filter "ref_name == $block" *]
  if {![llength $instances]} {
    fail "no instance of $block"
  }
  foreach instance $instances {
    set pin [get_pins [get_full_name $instance]/clk_core]
    lassign [arrival $pin] early late
    set slew [get_property $pin slew_max_rise]
    set total_early [expr {$early + [interpolate $inner_early $slew]}]
    set total_late [expr {$late + [interpolate $inner_late $slew]}]
    set middle [expr {($total_early + $total_late) / 2}]
    note [format "%s: clock pin %.1f to %.1f ps, with its view %.1f to %.1f ps, mean %+.1f ps from the top's registers" \
      [get_full_name $instance] $early $late $total_early $total_late [expr {$middle - $mean(clk_core)}]]
  }
}
close $channel
puts "clock report $design $corner: done"
