# DRIVERS AND LOADS
# The partition's timing views are written with ideal drivers, so the driving cell is left out there.
if {![info exists ::ideal_port_drivers] || !$::ideal_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2.0 [all_outputs]
