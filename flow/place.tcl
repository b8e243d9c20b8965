# =============================================================================
# place.tcl : global placement, scan stitching, repair, detailed placement
# =============================================================================

source flow/setup.tcl
source flow/$level.tcl
source flow/checks.tcl

read_db $::env(DB)
read_sdc_checked $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers
repair_settings
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

check_macros
check_supplies

# ---------------------------------------------------------------------------
# Global placement and scan chains
# ---------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl
global_placement -incremental -density $place_density
check_endpoints

# ---------------------------------------------------------------------------
# Repair and detailed placement
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $out_dir/setup_paths.txt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
              -group_path_count 20 > $out_dir/setup_internal_paths.txt
report_checks -path_delay min -group_path_count 5 > $out_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

set placed 0
set placed_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr placed
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL [$master getName]]} { incr slvt }
}

set internal [lindex [find_timing_paths -sort_by_slack -path_delay max \
                        -from [all_registers -clock_pins] -to [all_registers -data_pins]] 0]
set internal_slack [expr {$internal eq "" ? 0.0 : [get_property $internal slack]}]

set scan_enable_fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]

set metrics [open $out_dir/metrics.txt w]
puts $metrics [format "wns_ps              %.1f" [sta::worst_slack -max]]
puts $metrics [format "tns_ps              %.1f" [sta::total_negative_slack -max]]
puts $metrics [format "wns_internal_ps     %.1f" $internal_slack]
puts $metrics [format "hold_ps             %.1f" [sta::worst_slack -min]]
puts $metrics [format "placed_cells        %d" $placed]
puts $metrics [format "placed_area_um2     %.1f" $placed_area]
puts $metrics [format "slvt_pct            %.1f" [expr {100.0 * $slvt / $placed}]]
puts $metrics [format "scan_en_fanout      %d" $scan_enable_fanout]
close $metrics

if {$internal_slack < $wns_goal} {
  puts [format "register-to-register WNS %.1f ps misses the placement goal of %d ps" $internal_slack $wns_goal]
}

# Congestion figure only, the routes are not kept
global_route -allow_congestion -verbose

write_db      $out_dir/$level.odb
write_def     $out_dir/$level.def
write_verilog $out_dir/$level.v
