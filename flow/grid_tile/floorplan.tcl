source [file join [file dirname [info script]] setup.tcl]

read_physical_libraries
read_verilog [file join $build_dir synth.v]
link_design $design
read_constraints

# CORE
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margin
source [file join $platform_dir openRoad make_tracks.tcl]
align_tracks
set_routing_layers -signal $signal_layers

set core [[ord::get_db_block] getCoreArea]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($unit)}]
set core_bottom [expr {[$core yMin] / double($unit)}]
set core_right [expr {[$core xMax] / double($unit)}]
set core_top [expr {[$core yMax] / double($unit)}]

# BIN BANKS
# place_macro puts macro pins on tracks and may move a macro up by one track, so the north row
# starts one track lower to stay inside the core.
set snap_margin 0.036
# Buffer 0 takes the north row and buffer 1 the south row, bank k of both in column k, so that
# a lane's read of one bank from either buffer meets in the band between the rows. Even banks
# are mirrored to face the odd bank of their pair across the pin channel.
set pair_pitch [expr {2 * $bank_width + $pin_channel + $back_gap}]
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {bank_b(\d)_k(\d)} [$inst getName] -> buffer bank]} {
    error "floorplan: bin bank [$inst getName] has no buffer and bank in its name"
  }
  set x [expr {$core_left + ($bank / 2) * $pair_pitch + ($bank % 2) * ($bank_width + $pin_channel)}]
  if {$buffer == 0} {
    set y [expr {$core_top - $bank_height - $snap_margin}]
    set orientation [expr {$bank % 2 ? "R0" : "MY"}]
  } else {
    set y $core_bottom
    set orientation [expr {$bank % 2 ? "MX" : "R180"}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  lappend banks $inst
}
if {[llength $banks] != 16} {
  error "floorplan: found [llength $banks] bin banks, expected 16"
}

# EVIDENCE STORE
# At the spine end, in the north-east corner, pins facing west to the lanes.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($unit)}]
    set height [expr {[$master getHeight] / double($unit)}]
    place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] [expr {$core_top - $height - $snap_margin}]] -orientation R0
  }
}

# MACROS INSIDE THE CORE
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "floorplan: [$inst getName] lies outside the core"
    }
  }
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 1.08 -halo_width_y 0.54

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# PORTS
# Every port faces the spine at the east edge, in the lowest 58 um, where the four partitions'
# port regions meet at the middle of the die. The candidate FIFO of the top sits in the spine
# just beyond this region.
set pin_region "right:[format %.2f [expr {$core_bottom + 2}]]-[format %.2f [expr {$core_bottom + $port_reach}]]"
set_io_pin_constraint -region $pin_region -pin_names [lmap port [get_ports *] { get_name $port }]
place_pins -hor_layers $pin_layers_horizontal -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# SCAN FLOPS
swap_scan_flops scan_en

save_stage floorplan
