set repo [file normalize [file join [file dirname [info script]] ..]]
source $repo/flow/common/libraries.tcl

set_thread_count $::env(THREADS)

# SPARE KINDS ONLY
# The mapper wants a buffer that it may use. No spare is a buffer, so the plan refuses a patch
# that keeps one.
read_liberty $cell_liberty(slow)
set_dont_use *
unset_dont_use [concat $::env(SPARE_CELLS) BUFx2_ASAP7_75t_R]
set_port_buffer -none

# PATCH
# The constraints give each leaf its A0 arrival and each target its register's required time.
# The period is left free (patch_period in the constraints) and aimed at half of what a fast build
# reaches, so gatesyn builds for speed alone against those arrivals: the latest paths get the
# fewest levels, which the layout then stretches by the detours to the spares, which it can't see.
read_rtl -top eco_patch $::env(PATCH)
set_free_period -variable patch_period 0.5
read_sdc $::env(PATCH_SDC)
synthesize
report_cell_usage > $::env(MAPPED).cells.rpt
write_netlist $::env(MAPPED)
