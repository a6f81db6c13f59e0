# NORTH EDGE
# The fabric adapter's order from west to east: the source and result handshakes, then source and
# result bytes interleaved from byte 0, then the evidence stream.
set north_pins {src_valid src_ready res_valid res_ready}
for {set byte 0} {$byte < 32} {incr byte} {
  foreach bus {src_data res_data} {
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
      lappend north_pins "$bus\[$bit\]"
    }
  }
}
lappend north_pins evd_valid evd_ready
for {set bit 0} {$bit < 64} {incr bit} {
  lappend north_pins "evd_data\[$bit\]"
}

# WEST EDGE
# Clocks, resets, APB and scan enter the channel between the western partitions.
set west_pins {}
foreach pattern {pclk apb_* rst_apb_n clk_core rst_core_n scan_en scan_mode scan_in* scan_out*} {
  foreach port [get_ports $pattern] {
    if {[get_name $port] ni $west_pins} {
      lappend west_pins [get_name $port]
    }
  }
}
