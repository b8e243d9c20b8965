# =============================================================================
# pmc_top.pins.tcl : top pins by interface and edge
# =============================================================================

set quarter [expr {$core_width / 4.0}]
set half    [expr {$core_width / 2.0}]

# Cluster ports, north, in cluster order from the west
foreach cluster {0 1 2 3} {
  set from [expr {$cluster * $quarter}]
  set to   [expr {($cluster + 1) * $quarter}]
  set_io_pin_constraint -region top:$from-$to -pin_names [get_ports cl${cluster}_*]
}

# Packet memory, south
set_io_pin_constraint -region bottom:* -pin_names [get_ports pm_*]

# APB and scan, west
set_io_pin_constraint -region left:* -pin_names [get_ports {apb_* scan_*}]

# Fabric clock and reset at the centre of the south edge
place_pin -pin_name clk   -layer M5 -location [list [free_edge_position bottom $half] 0.0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$half + 2.0}] 0.0] -force_to_die_boundary

place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver -corner_avoidance 2.0 \
           {*}$edge_exclusions
