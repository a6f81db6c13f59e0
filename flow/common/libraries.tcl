# PLATFORM
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set library_dir $platform_dir/lib/NLDM

# THRESHOLD VOLTAGES
# RVT first, so that its flops, tap and tie cells are the defaults.
set threshold_tags {R L}

# CELL LIBERTY BY CORNER
set corner_tag(slow) SS
set corner_tag(fast) FF
set corner_tag(typical) TT
foreach corner {slow fast typical} {
  set tag $corner_tag($corner)
  set cell_liberty($corner) {}
  foreach vt $threshold_tags {
    set group ${vt}VT
    lappend cell_liberty($corner) \
      $library_dir/asap7sc7p5t_INVBUF_${group}_${tag}_nldm_220122.lib.gz \
      $library_dir/asap7sc7p5t_SIMPLE_${group}_${tag}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_AO_${group}_${tag}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_OA_${group}_${tag}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_SEQ_${group}_${tag}_nldm_220123.lib
  }
}

# MACROS
# The SRAM views are typical only and serve every corner.
set macro_cells {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}
set macro_liberty [lmap cell $macro_cells { file join $library_dir $cell.lib }]
set macro_lef [lmap cell $macro_cells { file join $platform_dir lef $cell.lef }]

# LEF
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lef [lmap vt $threshold_tags { file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]

# CELLS KEPT OUT
# DFFHQx4 has no scan twin, the negative-edge and reset flops have none either, and latches stay out of the datapath.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*
}

# SITES AND SPECIAL CELLS
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
