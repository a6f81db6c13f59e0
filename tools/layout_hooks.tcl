# Estimates on placements and global routes foretell laypnr's extraction only once they have its rules file.
proc estimate_by_extraction_rules {} {
  set_extraction_rules_file [file join $::platform_dir rcx_patterns.rules]
}

# laypnr buffers nets against switching neighbours in its setup repair, whether or not an aim is set.
proc leave_out_noise_cures {} {
  set_signoff_parts -noise_cures 0
}

proc raise_placement_effort {} {
  set_effort high
}

# Without -hold_missed_only laypnr keeps about 10 ps in hand at every end that meets the margin.
proc repair_hold_misses {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
