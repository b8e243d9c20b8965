# =============================================================================
# groute.tcl : global routing and repair on the global routes
# =============================================================================

source flow/corners.tcl
source flow/$level.tcl
source flow/report.tcl

read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Global routing and repair
# ---------------------------------------------------------------------------
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing

repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
port_hold_begin
repair_timing -hold -hold_margin $hold_margin
port_hold_end
set_dont_use $hold_cells
repair_scan_enable
detailed_placement
check_placement -verbose

# Cells moved, so the routes are made again
global_route -congestion_iterations 100 -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
stage_report $out_dir
check_antennas -report_file $out_dir/antenna.txt

write_db  $out_dir/$level.odb
write_def $out_dir/$level.def
