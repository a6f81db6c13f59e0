set repo [file normalize [file join [file dirname [info script]] ..]]
set report_dir [file normalize $::env(REPORT_DIR)]

proc fail {message} {
  puts "grid trial: FAIL, $message"
  exit 1
}

# INPUTS
set corners {typical}
source [file join $repo flow grid_filter setup.tcl]
set grid_file [file normalize $::env(GRID_FILE)]
foreach file [list [file join $build_dir floorplan.odb] $grid_file] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
file mkdir $report_dir

# GRID UNDER TRIAL
# The floorplan's own grid is taken up and the grid under trial is built in its place.
open_stage floorplan
pdngen -ripup
pdngen -reset
source $grid_file
write_def [file join $report_dir grid.def]

# LAYER RESISTANCE
# As in the own drop check: M8 and M9 take the 0.401 ohm a square that the sign-off gives them.
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2

# SUPPLY AND FEED POINTS
# The bumps feed the trial grid's M9 straps as they would feed the layout's.
set power_file [file join $report_dir power.toml]
if {[catch {exec python3 [file join $repo scripts bump_sources.py] --def [file join $report_dir grid.def] --out $power_file} message]} {
  fail "no feed points: $message"
}
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply -corner typical
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner typical
set channel [open $power_file]
set text [read $channel]
close $channel
foreach net {VDD VSS} {
  if {![regexp -line "^$net = \\\[(.*)\\\]\$" $text -> points]} {
    fail "no feed points of $net in $power_file"
  }
  set sources [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points]
  set level [expr {$net eq "VDD" ? $supply : 0.0}]
  set channel [open [file join $report_dir $net.vsrc] w]
  foreach {- layer x y} $sources {
    puts $channel "$x, $y, 0.1, $level"
  }
  close $channel
}

# LOADS
# Only the candidate FIFOs draw here, at the specification's figure plus their share of the top's
# power map (8.2 mW together). The solver loads the partitions at their pins' midpoints.
set fifo_watts [expr {$::env(FIFO_MW) * 1e-3}]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set fifos 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $fifo_watts -corner typical
    incr fifos
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0 -corner typical
  }
}
if {$fifos != 4} {
  fail "$fifos candidate FIFOs, not 4"
}

# PARTITION PINS
# Every supply pin shape of each partition in the top's coordinates.
set channel [open [file join $report_dir pins.csv] w]
puts $channel "instance,net,layer,x0,y0,x1,y1"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "grid_tile"} continue
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        puts $channel [format "%s,%s,%s,%.4f,%.4f,%.4f,%.4f" [$inst getName] [$net getName] \
          [[$box getTechLayer] getName] [expr {double([$rect xMin]) / $units}] [expr {double([$rect yMin]) / $units}] \
          [expr {double([$rect xMax]) / $units}] [expr {double([$rect yMax]) / $units}]]
      }
    }
  }
}
close $channel

# NETWORKS
foreach net {VDD VSS} {
  set source_file [file join $report_dir $net.vsrc]
  if {[catch {
    analyze_power_grid -net $net -corner typical -vsrc $source_file -voltage_file [file join $report_dir $net.voltage.csv]
    write_pg_spice -net $net -corner typical -vsrc $source_file [file join $report_dir $net.sp]
  } message]} {
    fail "analysis of $net: $message"
  }
}
puts "grid trial: networks done"
