source [file join [file dirname [info script]] .. flow $::env(DESIGN) setup.tcl]
read_db [file join $build_dir $::env(STAGE).odb]

# Taps, fillers and decaps carry no logic and have no simulation model.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(NETLIST)
