source [file join [file dirname [info script]] setup.tcl]
source [file join $repo flow common report.tcl]
open_stage floorplan

# PIN CHANNELS
# Logic in a pin channel is held to half density while cells spread, which leaves tracks for
# the 278 pins of the pair. The blockages go before legalization, which would read them as hard
# around the fixed taps.
set channel_blockages {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64" || [$inst getOrient] ni {MY R180}} {
    continue
  }
  set box [$inst getBBox]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set right [expr {[$box xMax] + round($pin_channel * $unit)}]
  lappend channel_blockages [odb::dbBlockage_create [ord::get_db_block] [$box xMax] [$box yMin] $right [$box yMax]]
  [lindex $channel_blockages end] setMaxDensity 50
}

# FIRST PLACEMENT
# A quick placement without timing gives the flops the places by which the chains are stitched.
global_placement -density 0.68 -skip_io

# SPARE CELLS
source [file join $repo flow common spares.tcl]

set chains {0 1 2 3 4 5 6 7}
stitch_scan_chains [scan_flops] [lmap chain $chains { port_net "scan_in\[$chain\]" }] \
  [lmap chain $chains { format {scan_out[%d]} $chain }]

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -density 0.68 -skip_initial_place

foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# REPAIR
# scan_en is held by case analysis, so its net needs -case_ports to get a buffer tree.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
