# =============================================================================
# route.tcl : detailed routing and antenna repair
# =============================================================================

source flow/corners.tcl
source flow/$level.tcl

read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global routes made again from the saved placement guide the router
global_route -congestion_iterations 100

detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1

# Small misses left from the global routes are repaired on extracted wires
port_hold_begin
if {[info exists route_scan_enable_free]} { unset_case_analysis [get_ports scan_en] }
repair_on_routes $out_dir
if {[info exists route_scan_enable_free]} { set_case_analysis 0 [get_ports scan_en] }
port_hold_end

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
set antennas [check_antennas -report_file $out_dir/antenna.txt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $out_dir/antenna.txt]
}
puts "antenna violations: $antennas"

check_route_wiring $out_dir

write_db  $out_dir/$level.odb
write_def $out_dir/$level.def
