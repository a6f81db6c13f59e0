# SPARE KINDS
# ASAP7 has no MUX2, so the multiplexer spare is an AO22 whose A2 input is driven by an
# inverter on the select. The pair is placed side by side.
set spare_masters {
  inv    INVx1_ASAP7_75t_R
  nand2  NAND2x1_ASAP7_75t_R
  nor2   NOR2x1_ASAP7_75t_R
  aoi21  AOI21x1_ASAP7_75t_R
  mux2   AO22x1_ASAP7_75t_R
  select INVx1_ASAP7_75t_R
  flop   SDFHx1_ASAP7_75t_R
  tie    TIELOx1_ASAP7_75t_R
}
set spare_set {inv 2 nand2 2 nor2 2 aoi21 2 mux2 1 flop 1}

set spare_block [ord::get_db_block]
set spare_unit [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$spare_block getCoreArea]

# ROWS
# A site is free unless a fixed cell (tap or spare) covers it.
set row_segments [dict create]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  set row_height [$box dy]
}
set row_levels [lsort -integer [dict keys $row_segments]]
set occupied [dict create]
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  for {set level [$box yMin]} {$level < [$box yMax]} {incr level $row_height} {
    dict lappend occupied $level [list [$box xMin] [$box xMax]]
  }
}

proc on_row {x y} {
  global row_segments row_levels row_height spare_unit
  set x [expr {round($x * $spare_unit)}]
  set y [expr {round($y * $spare_unit)}]
  set level [lindex $row_levels [lsearch -integer -bisect $row_levels $y]]
  if {$level eq "" || $y >= $level + $row_height} {
    return 0
  }
  foreach segment [dict get $row_segments $level] {
    if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
      return 1
    }
  }
  return 0
}

# The free site of one row nearest a point, as {x orientation distance}, or empty.
proc free_slot {level width center} {
  global row_segments occupied
  set taken [lsort -integer -index 0 [expr {[dict exists $occupied $level] ? [dict get $occupied $level] : {}}]]
  set best {}
  foreach segment [dict get $row_segments $level] {
    lassign $segment left right step orientation
    set start $left
    foreach interval [concat $taken [list [list $right $right]]] {
      lassign $interval busy_left busy_right
      set end [expr {min($busy_left, $right)}]
      set first [expr {$left + ($start - $left + $step - 1) / $step * $step}]
      set last [expr {$left + ($end - $width - $left) / $step * $step}]
      if {$last >= $first} {
        set x [expr {$left + round(($center - $width / 2.0 - $left) / $step) * $step}]
        set x [expr {max($first, min($last, $x))}]
        set distance [expr {abs($x + $width / 2.0 - $center)}]
        if {$best eq {} || $distance < [lindex $best 2]} {
          set best [list $x $orientation $distance]
        }
      }
      set start [expr {max($start, $busy_right)}]
    }
  }
  return $best
}

# Instances are put side by side on the free sites nearest a point and fixed there.
proc place_spares {insts x y} {
  global row_levels row_height occupied spare_unit
  set center_x [expr {$x * $spare_unit}]
  set center_y [expr {$y * $spare_unit}]
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set middle [lsearch -integer -bisect $row_levels [expr {round($center_y - $row_height / 2.0)}]]
  set middle [expr {max(0, $middle)}]
  set best {}
  for {set step 0} {$step < 2 * [llength $row_levels]} {incr step} {
    set index [expr {$middle + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
    if {$index < 0 || $index >= [llength $row_levels]} {
      continue
    }
    set level [lindex $row_levels $index]
    set rise [expr {abs($level + $row_height / 2.0 - $center_y)}]
    if {$best ne {} && $rise > [lindex $best 3] + $row_height} {
      break
    }
    set slot [free_slot $level $width $center_x]
    if {$slot ne {} && ($best eq {} || $rise + [lindex $slot 2] < [lindex $best 3])} {
      set best [list $level [lindex $slot 0] [lindex $slot 1] [expr {$rise + [lindex $slot 2]}]]
    }
  }
  if {$best eq {}} {
    error "spares: no free site for [[lindex $insts 0] getName]"
  }
  lassign $best level left orientation
  dict lappend occupied $level [list $left [expr {$left + $width}]]
  foreach inst $insts {
    $inst setOrient $orientation
    $inst setLocation $left $level
    $inst setPlacementStatus FIRM
    incr left [[$inst getMaster] getWidth]
  }
}

# CLUSTERS
# Each cluster is {name x y content}, with content a kind count list or "grid" for the
# repeated set whose number is chosen below.
set clusters {}

proc near_cluster {x y reach} {
  global clusters
  foreach cluster $clusters {
    if {abs([lindex $cluster 1] - $x) + abs([lindex $cluster 2] - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# CHANGE SITES
# A cluster stands at the mean position of the registers that each planned B0 change reads and
# writes: the lane's existence registers and write decision in the partition, and the FIFO's
# ready-threshold register at the top. The threshold change takes a few gates of the usual set.
if {$design eq "grid_tile"} {
  set site_pattern {^g_lane\\?\[([0-9]+)\\?\]\.u_merge_lane\.(s5_write_candidate|s4_cand_mode\\?\[[0-7]\\?\]|s4_target_mode\\?\[[0-7]\\?\])(\$.*)?$}
  set site_registers 17
  set site_name lane
  # An 8-bit magnitude compare and the gate that it adds to the replace enable take about 60 gates.
  set site_content {inv 16 nand2 24 nor2 12 aoi21 12 mux2 2 flop 1}
} else {
  set site_pattern {^g_fifo\\?\[([0-9]+)\\?\]\.u_fifo\.below_threshold(\$.*)?$}
  set site_registers 1
  set site_name fifo
  set site_content grid
}
set site_places [dict create]
foreach inst [$spare_block getInsts] {
  if {[regexp $site_pattern [$inst getName] -> index]} {
    set box [$inst getBBox]
    dict lappend site_places $index [expr {([$box xMin] + [$box xMax]) / 2.0 / $spare_unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $spare_unit}]
  }
}
if {[dict size $site_places] == 0} {
  error "spares: no $site_name registers found"
}
foreach index [lsort -integer [dict keys $site_places]] {
  set places [dict get $site_places $index]
  if {[llength $places] != 2 * $site_registers} {
    error "spares: $site_name $index has [expr {[llength $places] / 2}] registers, $site_registers expected"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach {x y} $places {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend clusters [list $site_name$index [expr {$sum_x / $site_registers}] [expr {$sum_y / $site_registers}] $site_content]
}

# PIN CHANNELS
# One cluster in the middle of each row-bearing gap of at most 12 um between two macros of the
# same kind side by side.
set macros [lmap inst [$spare_block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set channel_count 0
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set far [$other getBBox]
    if {[$other getMaster] ne [$inst getMaster] || [$far xMin] < [$box xMax] || [$far xMin] - [$box xMax] > 12 * $spare_unit} {
      continue
    }
    set bottom [expr {max([$box yMin], [$far yMin])}]
    set top [expr {min([$box yMax], [$far yMax])}]
    set x [expr {([$box xMax] + [$far xMin]) / 2.0 / $spare_unit}]
    set y [expr {($bottom + $top) / 2.0 / $spare_unit}]
    if {$top > $bottom && [on_row $x $y]} {
      lappend clusters [list channel$channel_count $x $y grid]
      incr channel_count
    }
  }
}

# GRID
# No row point is farther than the pitch from a cluster centre, which leaves 3 um of the 25 um
# reach for the spread of a cluster.
set spare_pitch 22.0
set grid_count 0
for {set x [expr {[$core xMin] / double($spare_unit) + $spare_pitch / 2}]} {$x < [$core xMax] / double($spare_unit)} {set x [expr {$x + $spare_pitch}]} {
  for {set y [expr {[$core yMin] / double($spare_unit) + $spare_pitch / 2}]} {$y < [$core yMax] / double($spare_unit)} {set y [expr {$y + $spare_pitch}]} {
    if {[on_row $x $y] && ![near_cluster $x $y [expr {$spare_pitch / 2}]]} {
      lappend clusters [list grid$grid_count $x $y grid]
      incr grid_count
    }
  }
}

# GAPS
# Rows beside macros and in channels may lie farther than the pitch from every grid point. Every
# fourth row is sampled at 1 um. An uncovered point gets a cluster half a pitch further along its
# row, into the area not yet sampled, and up to half a pitch higher, which puts it in the middle
# of a narrow channel.
set gap_count 0
set half [expr {$spare_pitch / 2}]
set row_step [expr {$row_height / double($spare_unit)}]
for {set index 0} {$index < [llength $row_levels]} {incr index 4} {
  set level [lindex $row_levels $index]
  set y [expr {($level + $row_height / 2.0) / $spare_unit}]
  foreach segment [dict get $row_segments $level] {
    for {set x [expr {[lindex $segment 0] / double($spare_unit) + 0.5}]} {$x < [lindex $segment 1] / double($spare_unit)} {set x [expr {$x + 1.0}]} {
      if {[near_cluster $x $y $spare_pitch]} {
        continue
      }
      set gap_x [expr {[on_row [expr {$x + $half}] $y] ? $x + $half : $x}]
      set rise 0.0
      while {$rise < $spare_pitch && [on_row $gap_x [expr {$y + $rise + $row_step}]]} {
        set rise [expr {$rise + $row_step}]
      }
      lappend clusters [list gap$gap_count $gap_x [expr {$y + min($half, $rise / 2)}] grid]
      incr gap_count
    }
  }
}

# NUMBER OF SETS
set db [ord::get_db]
proc content_area {content} {
  global db spare_masters spare_unit
  set area 0.0
  dict for {kind count} $content {
    set masters [list [dict get $spare_masters $kind]]
    if {$kind eq "mux2"} {
      lappend masters [dict get $spare_masters select]
    }
    foreach name $masters {
      set master [$db findMaster $name]
      set area [expr {$area + $count * [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / $spare_unit / $spare_unit}]
}
set cell_area 0.0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($spare_unit) / $spare_unit}]
  }
}
set fixed_area 0.0
set grid_clusters 0
foreach cluster $clusters {
  if {[lindex $cluster 3] eq "grid"} {
    incr grid_clusters
  } else {
    set fixed_area [expr {$fixed_area + [content_area [lindex $cluster 3]]}]
  }
}
# The spares take 2.7% of the cell area at insertion, so that they stay above 2% while the clock
# tree and the later repairs add up to 35% to the area. The sets that this needs are dealt out
# evenly, the clusters listed first taking one more.
set spare_share 0.027
set set_area [content_area $spare_set]
set set_count [expr {max($grid_clusters, int(ceil(($spare_share * $cell_area - $fixed_area) / $set_area)))}]

# INSERTION
# Inputs are tied low by one tie cell a cluster and outputs are left open. The spare flops clock
# on clk_core, so the tree builder takes them as sinks, and they join the scan chains that are
# stitched next. Flops are not marked dont_touch, which would keep them out of the tree.
set clock_net [port_net clk_core]
set enable_net [port_net scan_en]
set kept_cells {}
set kept_nets {}
set spare_area 0.0
set spare_count 0
set dealt 0
foreach cluster $clusters {
  lassign $cluster name x y content
  if {$content eq "grid"} {
    set sets [expr {$set_count / $grid_clusters + ($dealt < $set_count % $grid_clusters)}]
    set content [dict map {kind count} $spare_set { expr {$count * $sets} }]
    incr dealt
  }
  set prefix spare_$name

  set tie [odb::dbInst_create $spare_block [$db findMaster [dict get $spare_masters tie]] ${prefix}_tie]
  set low [odb::dbNet_create $spare_block ${prefix}_low]
  [$tie findITerm L] connect $low
  place_spares [list $tie] $x $y
  lappend kept_cells ${prefix}_tie
  lappend kept_nets ${prefix}_low

  # Kinds are taken in turn, so that each kind has cells near the cluster centre.
  set most [tcl::mathfunc::max {*}[dict values $content]]
  for {set index 0} {$index < $most} {incr index} {
    dict for {kind count} $content {
      if {$index >= $count} {
        continue
      }
      set inst [odb::dbInst_create $spare_block [$db findMaster [dict get $spare_masters $kind]] ${prefix}_${kind}_$index]
      set group [list $inst]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch -- $kind,[$mterm getName] {
          flop,CLK { $iterm connect $clock_net }
          flop,SE { $iterm connect $enable_net }
          flop,SI { }
          mux2,A2 { }
          default { $iterm connect $low }
        }
      }
      if {$kind eq "mux2"} {
        set select [odb::dbInst_create $spare_block [$db findMaster [dict get $spare_masters select]] ${prefix}_mux2_${index}_select]
        set inverted [odb::dbNet_create $spare_block ${prefix}_mux2_${index}_select_n]
        [$select findITerm A] connect $low
        [$select findITerm Y] connect $inverted
        [$inst findITerm A2] connect $inverted
        lappend group $select
        lappend kept_cells ${prefix}_mux2_${index}_select
        lappend kept_nets ${prefix}_mux2_${index}_select_n
      }
      if {$kind ne "flop"} {
        lappend kept_cells [$inst getName]
      }
      place_spares $group $x $y
      foreach placed $group {
        set master [$placed getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($spare_unit) / $spare_unit}]
        incr spare_count
      }
    }
  }
}
global_connect
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]
puts [format "spares: %d clusters, %d sets in %d of them, %d cells, %.1f um2, %.2f%% of %.0f um2" \
  [llength $clusters] $set_count $grid_clusters $spare_count $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
