# =============================================================================
# pmc_bank.pins.tcl : bank pins by interface and edge
# =============================================================================

proc bus_bits {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

set half  [expr {$core_width / 2.0}]
set strip [expr {$core_height - $port_strip}]

# Response data, north, over the column that drives each half
set_io_pin_constraint -region top:0-$half            -pin_names [bus_bits rsp_data 0 127]
set_io_pin_constraint -region top:$half-$core_width  -pin_names [bus_bits rsp_data 128 255]

# Request and response control, north
set_io_pin_constraint -region top:* -pin_names [get_ports {req_* rsp_valid rsp_error rsp_last rsp_credit}]

# Memory channels, control and status, south
set_io_pin_constraint -region bottom:* -pin_names [get_ports {mem_* ctl_* sts_* rst_n}]

# Scan, in the port strip above the data columns
set_io_pin_constraint -region left:$strip-$core_height  -pin_names [get_ports {scan_en scan_in*}]
set_io_pin_constraint -region right:$strip-$core_height -pin_names [get_ports {scan_out*}]

# Clock at the centre of the south edge
place_pin -pin_name clk -layer M5 -location [list [free_edge_position bottom $half] 0.0] -force_to_die_boundary

place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver -corner_avoidance 1.0 \
           {*}$edge_exclusions
