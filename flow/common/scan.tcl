# SCAN FLOP SWAP
# Every plain flop DFFHQNxN becomes SDFHxN of the same threshold voltage. Both give QN, so no stored value is inverted.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}

# The net of a top port, made if synthesis left the port without one.
proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# SCAN CHAIN STITCHING
# Flops are taken along a serpentine of horizontal strips and cut into chains of equal length, so
# that every link is short. Each chain starts on the net of its head and ends at its output port.
# A chain never ends on the first stage of a synchronizer.
proc stitch_scan_chains {flops heads outputs {strip 10.0}} {
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($strip * $unit))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
  set count [llength $heads]
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]
    if {[synchronizer_first_stage [lindex $members end]] && [llength $members] > 1} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }
    set previous [lindex $heads $chain]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    connect_scan_output [lindex $outputs $chain] $previous
    puts "scan: chain to [lindex $outputs $chain] holds [llength $members] flops"
  }
}

proc synchronizer_first_stage {inst} {
  string match {*stage1*} [$inst getName]
}

proc output_net {inst {pin QN}} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The port leaves its tie cell for the chain's last flop, and the tie cell goes.
proc connect_scan_output {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Scan flops clocked by one clock, found through the timer.
proc scan_flops_of_clock {clock} {
  set found {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {$clock in [lmap item [get_property $pin clocks] { get_name $item }]} {
      lappend found $inst
    }
  }
  return $found
}

proc scan_flops {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
