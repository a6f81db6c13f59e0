# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps serve the spine and channels. M7 straps run over the whole die, M8 and M9
# form the mesh under the bumps, and no supply is fed from the die edge. M8 and M9 carry no
# signal, so each rail takes straps of the deck's widest metal (2 um) at its wide-metal spacing.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# PARTITION CENTRE STRAPS
# A partition's current is drawn at the midpoints of its M6 pins, on its vertical centre line, in
# the sign-off's drop model, and the pins are too thin to carry it sideways to the regular M7
# straps. Four extra straps stand about each centre line, two VSS straps on its west and two VDD
# straps on its east, 0.4 and 1.2 um from it, so that each pin meets a via of its rail 0.13 um
# from its midpoint. The two west partitions share one centre line and the two east ones another.
set pdn_block [ord::get_db_block]
set pdn_unit [$pdn_block getDbUnitsPerMicron]
set pdn_core_left [expr {[[$pdn_block getCoreArea] xMin] / double($pdn_unit)}]
set tile_centres {}
foreach inst [$pdn_block getInsts] {
  if {[[$inst getMaster] getName] ne "grid_tile"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set box [$iterm getBBox]
      lappend tile_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $pdn_unit}]
    }
  }
}
set tile_centres [lsort -real -unique $tile_centres]
if {[llength $tile_centres] != 2} {
  error "pdn: partition centre lines at $tile_centres, expected two"
}
lassign $tile_centres west_centre east_centre
set centre_pitch [expr {$east_centre - $west_centre}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $centre_pitch \
  -offset [expr {$west_centre - 0.4 - $pdn_core_left}] -number_of_straps 2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.856 -pitch $centre_pitch \
  -offset [expr {$west_centre - 1.2 - $pdn_core_left}] -number_of_straps 2 -starts_with GROUND

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7, and between M8 and M9, are spread to the cut spacing that the rule deck checks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The M7 straps drop onto the partitions' horizontal M6 supply pins.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells grid_tile -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# CANDIDATE FIFOS
# Each FIFO draws 11.7 mA through its M4 rails, which the core's M5 straps at 5.4 um cross only
# once or twice. Each FIFO therefore has its own M5 straps at 1.62 um and M6 straps at 2.7 um,
# which replace the core's over the macro. The M5 straps keep at least 1.8 um off the pin edge
# (west in R0, east in MY), so that the router still reaches the pins along M4.
foreach {name orient offset} {fifo_east R0 1.868 fifo_west MY 0.868} {
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells fakeregfile_128x64 -orient $orient -halo {0 0 0 0}
  add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.072 -pitch 1.62 -offset $offset -number_of_straps 4
  add_pdn_stripe -grid $name -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
}

pdngen
