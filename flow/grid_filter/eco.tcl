source [file join [file dirname [info script]] setup.tcl]
source [file join $repo flow common report.tcl]
source [file join $repo flow common ports.tcl]
source [file join $repo flow common routing.tcl]
source [file join [file dirname [info script]] trees.tcl]
set ::clock_tree_built 1
open_stage route
estimate_by_extraction_rules

# The routed database goes on as it is unless extracted timing shows a miss. It is saved before
# extraction, which drops the router's patches.
save_stage eco
file copy -force [file join $build_dir route.drc.rpt] [file join $build_dir eco.drc.rpt]
if {![extract_wires [file join $build_dir route.spef]]} {
  puts "eco: no extracted timing, nothing repaired"
  exit
}
report_stage extracted
account_area eco start

# REPAIR ON THE ROUTED DATABASE
# Only real misses are repaired, and only the changed nets are routed again.
set block [ord::get_db_block]
proc cell_signature {block} {
  set width 0
  foreach inst [$block getInsts] {
    incr width [[$inst getMaster] getWidth]
  }
  list [llength [$block getInsts]] $width
}
# Each further round starts from the extracted wires of the one before, whose hold buffers and
# rerouted nets leave some ends short again. Routing the changed nets again can also lose what the
# repair won, so the round that ends nearest to both targets is kept: the least of its setup slack
# and its hold slack over the hold margin. Functional hold is held to 6 ps on this timer's
# extraction: at release 1.3 the sign-off read the top's worst end 4.6 ps below it.
set hold_margin 6
set shift_hold_margin 2
set best_round 0
set best_score ""
set best_dir [file join $build_dir eco_best]
for {set eco_round 1} {$eco_round <= 4} {incr eco_round} {
  set before [cell_signature $block]
  global_route -start_incremental

  # USEFUL SKEW AT CAPTURE REGISTERS
  # Registers of one unit can lie over 100 um apart in the spine, on leaves that the tree reaches
  # 10 ps apart, so a path from a late leaf into an early one can miss setup by what sizing cannot
  # win back. A register that ends such a path within the skew target takes its clock through a
  # buffer of its own leaf, if the paths that it launches keep 40 ps of setup and its data inputs
  # 20 ps of hold, since the buffer delays it by about 25 ps at the slow corner and 12 ps at the
  # fast one. Port registers are left to the step below.
  proc worst_pin_slack {pins property} {
    set worst ""
    foreach pin $pins {
      set slack [get_property $pin $property]
      if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    return $worst
  }

  set_propagated_clock [all_clocks]
  set skew_target 10
  set port_registers [dict create]
  foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
      [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_registers [get_full_name $cell] 1
  }
  # A register can be delayed when the paths that it launches keep 40 ps of setup and its data
  # inputs the given hold slack. The scan input is left out, because the shift mode's hold repair
  # below pads it after the delay.
  proc delayable_clock_pin {register {least_hold 20}} {
    set clock_pin [get_pins -quiet -of_objects $register -filter "is_clock"]
    set launch [worst_pin_slack [get_pins -of_objects $register -filter "direction == output"] slack_max]
    set data {}
    foreach pin [get_pins -of_objects $register -filter "direction == input && is_clock == 0"] {
      if {![regexp {/(SI|SE)$} [get_full_name $pin]]} {
        lappend data $pin
      }
    }
    set hold [worst_pin_slack $data slack_min]
    if {[llength $clock_pin] != 1 || $launch eq "" || $launch < 40 || ($hold ne "" && $hold < $least_hold)} {
      return ""
    }
    return $clock_pin
  }

  set late_registers [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $skew_target] {
    set register [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {[llength $register] != 1} {
      continue
    }
    set name [get_full_name $register]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
        || [dict exists $port_registers $name]} {
      continue
    }
    set clock_pin [delayable_clock_pin $register]
    if {$clock_pin ne ""} {
      dict set late_registers [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin] 1
    }
  }
  set skewed [tcl::mathop::+ 0 {*}[lmap pins [dict values $late_registers] { dict size $pins }]]

  # PORT REGISTERS AHEAD OF THE MEAN
  # Port budgets count from the tree's mean arrival, and the sign-off holds every port register to
  # 5% of the period about it. A port register that the tree reaches over 25 ps ahead of the mean
  # at the slow corner takes its clock through a buffer of its own leaf as well, if the paths that
  # it launches keep 40 ps of setup. Its data inputs are padded afterwards by the hold repair: the
  # input port's paths are padded only to the hold margin, and with 20 ps asked of them the source
  # port's registers stayed up to 36 ps ahead of the mean (run 138). Arrivals and the mean are
  # those of the port budgets, midway between early and late.
  set slow_arrivals [register_clock_arrivals clk_core slow]
  set slow_mean [expr {[tcl::mathop::+ {*}[dict values $slow_arrivals]] / [dict size $slow_arrivals]}]
  set early_ports 0
  dict for {pin arrival} $slow_arrivals {
    set name [get_full_name [$pin instance]]
    if {![dict exists $port_registers $name] || $arrival > $slow_mean - 25} {
      continue
    }
    set clock_pin [delayable_clock_pin [get_cells $name] -inf]
    if {$clock_pin ne ""} {
      dict set late_registers [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin] 1
      incr early_ports
    }
  }
  dict for {leaf pins} $late_registers {
    insert_buffer -load_pins [get_pins [dict keys $pins]] -buffer_cell BUFx4f_ASAP7_75t_L \
      -buffer_name skew_buffer -net_name skew_net
  }
  puts "eco: $skewed capture registers and $early_ports port registers over 25 ps ahead of the mean\
    ([format %.1f $slow_mean] ps) on [dict size $late_registers] leaves clocked through a skew buffer"
  account_area eco round${eco_round}_skew

  # FUNCTIONAL SETUP ON EXTRACTED WIRES
  # Setup is repaired on the extracted wires of the routed database, and on nothing else. A margin
  # of 10 ps resized more cells and ended worse than 5 ps. Flat timing across the levels counts the
  # port budgets from the mean clock arrival of every register, the partitions' included, which
  # lies about 12 ps ahead of the top's own, so this repair takes the stream outputs' 330 ps
  # budget as 345 ps. The functional constraints are read again before the hold repair below.
  set_output_delay {*}[at_mean_arrival clk_core] -max 345 [get_ports {src_ready res_valid res_data*}]
  puts "eco: setup [format %.1f [sta::worst_slack -max]] ps on extracted wires"
  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100
  }
  account_area eco round${eco_round}_setup

  # SHIFT MODE
  # Hold and slew of the shift mode are repaired on the extracted wires, on which this timer agreed
  # with sign-off within 2 ps, where global-route estimates put the handshake 27 ps further off.
  # scan_en and scan_mode stay free, so that the registers behind clock gates are timed and the
  # scan_en and scan_mode nets keep their slew. Only ends under the margin are padded, with the
  # kit's delay cells. In this mode the paths between pclk and clk_core are timed for hold too,
  # from two trees with no common path, so the timers' readings of both trees add up: after a
  # repair to 2 ps the sign-off read the crossing into config_copy[63] at -0.1 ps where this timer
  # read +6.6 ps. Those paths take 7 ps more uncertainty here.
  read_sdc -mode shift [file join $repo constraints $design.shift.sdc]
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -hold 15 -from [get_clocks pclk] -to [get_clocks clk_core]
  set_clock_uncertainty -hold 15 -from [get_clocks clk_core] -to [get_clocks pclk]
  puts "eco: shift hold [format %.1f [sta::worst_slack -min]] ps, [sta::max_slew_violation_count] slew misses"
  unset_dont_use [get_lib_cells */HB*xp67*]
  repair_hold_misses $shift_hold_margin
  set_dont_use [get_lib_cells */HB*xp67*]
  buffer_slew_misses [file join $build_dir eco.shift_slew.rpt]
  account_area eco round${eco_round}_shift_hold

  # FUNCTIONAL MODE
  # Hold is repaired on the extracted wires too, and only at the ends under the margin, which
  # covers the sign-off's reading of the worst ends below this timer's. The input ports' budgets
  # count from a reference register that each timer picks for itself, and at the fast corner the
  # sign-off's lay 6.4 ps further ahead of the source port's delayed registers than this timer's
  # (src_data[2], run 139: +0.2 ps against +7.2 ps). Those paths are repaired 7 ps further.
  read_constraints
  set_propagated_clock [all_clocks]
  set_input_delay {*}[at_mean_arrival clk_core] -min -7 [get_ports {src_valid src_data* res_ready evd_valid evd_data*}]
  puts "eco: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
  if {[sta::worst_slack -min] < $hold_margin} {
    unset_dont_use [get_lib_cells */HB*xp67*]
    repair_hold_misses $hold_margin
    set_dont_use [get_lib_cells */HB*xp67*]
  }
  account_area eco round${eco_round}_hold

  buffer_bare_ports
  detailed_placement
  global_route -end_incremental
  account_area eco round${eco_round}_ports
  if {[cell_signature $block] eq $before} {
    puts "eco: round $eco_round changed no cell, the routed database stands"
    break
  }
  route_in_detail [file join $build_dir eco.drc.rpt]
  for {set reroute 1} {$reroute <= 3 && [report_router_violations [file join $build_dir eco.drc.rpt]] > 0} {incr reroute} {
    reroute_router_markers [file join $build_dir eco.drc.rpt]
  }
  save_stage eco
  report_router_violations [file join $build_dir eco.drc.rpt]

  if {![extract_wires [file join $build_dir eco.spef]]} {
    break
  }
  report_stage eco
  set round_setup [sta::worst_slack -max]
  set round_hold [sta::worst_slack -min]
  set round_score [expr {min($round_setup, $round_hold - $hold_margin)}]
  puts "eco: round $eco_round ends with setup [format %.1f $round_setup] ps, hold [format %.1f $round_hold] ps on extracted wires"
  if {$best_score eq "" || $round_score > $best_score} {
    set best_round $eco_round
    set best_score $round_score
    file delete -force $best_dir
    file mkdir $best_dir
    foreach file [glob [file join $build_dir eco.{odb,def,spef}] [file join $build_dir eco.*.rpt]] {
      file copy $file $best_dir
    }
  }
  if {$round_score >= 0} {
    break
  }
}
if {$best_round > 0 && $best_round != $eco_round} {
  foreach file [glob [file join $best_dir eco.*]] {
    file copy -force $file $build_dir
  }
  puts "eco: round $best_round kept, [format %.1f $best_score] ps short of a target at worst"
}
