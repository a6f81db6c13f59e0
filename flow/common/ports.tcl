# PORT BUFFERS
# Every port that switches meets a buffer and nothing else, so that the parent sees one known
# load and one known driver. Repairs can take a port's buffer out and chains end on a flop's own
# output net, so this runs after each stage's repair. The port keeps its net and the cells behind
# the new buffer move to another. Clock ports and tied outputs are left alone.
proc buffer_bare_ports {{buffer_master BUFx4f_ASAP7_75t_R}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
        continue
      }
      set buffer [port_buffer $master $bterm]
      set inner [odb::dbNet_create $block "[$buffer getName]_net"]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      if {[llength $iterms] == 1 && [is_buffer [$driver getInst]] && [llength [$net getBTerms]] == 1} {
        continue
      }
      set buffer [port_buffer $master $bterm]
      set inner [odb::dbNet_create $block "[$buffer getName]_net"]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    incr added
  }
  global_connect
  puts "ports: $added buffers added at bare ports"
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# A new buffer at the port's own place, which legalization then moves onto a free site.
proc port_buffer {master bterm} {
  set block [ord::get_db_block]
  set name port_buffer_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set base $name
  for {set copy 1} {[$block findInst $name] ne "NULL"} {incr copy} {
    set name ${base}_$copy
  }
  set buffer [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
