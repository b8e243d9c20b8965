# =============================================================================
# pmc_xlate.pins.tcl : translator pins by interface and edge
# =============================================================================

set half  [expr {$core_width / 2.0}]
set strip [expr {$core_height - $port_strip}]

# Request and result, north
set_io_pin_constraint -region top:* -pin_names [get_ports {req_* res_*}]

# Table reads, control and status, south
set_io_pin_constraint -region bottom:* -pin_names [get_ports {mem_* ctl_* sts_* rst_n}]

# Scan, in the port strip above the macro columns
set_io_pin_constraint -region left:$strip-$core_height  -pin_names [get_ports {scan_en scan_in*}]
set_io_pin_constraint -region right:$strip-$core_height -pin_names [get_ports {scan_out*}]

# Clock at the centre of the south edge
place_pin -pin_name clk -layer M5 -location [list [free_edge_position bottom $half] 0.0] -force_to_die_boundary

place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver -corner_avoidance 1.0 \
           {*}$edge_exclusions
