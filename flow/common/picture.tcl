set platform_dir /opt/orfs/flow/platforms/asap7
set build_dir [file normalize $::env(BUILD_DIR)]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach cell {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} { read_lef $platform_dir/lef/$cell.lef }
if {$::env(DESIGN) ne "grid_tile"} {
  read_lef [file join $build_dir .. grid_tile grid_tile.lef]
}
read_def [file join $build_dir $::env(STAGE).def]

# Cells are drawn only at 0.2 um a pixel or finer, and a larger die gets a coarser picture of macros alone.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {max(0.2, [$die dx] / 1400.0 / [[ord::get_db_tech] getDbUnitsPerMicron])}]
# The supply grid would hide the cells, so its wires are dropped from this session's copy.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  }
}
save_image -resolution $resolution [file join $build_dir $::env(STAGE).png]
