# =============================================================================
# floorplan.tcl : outline, macros, pins, taps, grid and scan flops
# =============================================================================

source flow/setup.tcl
source flow/$level.tcl

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline from the synthesized cell area
# ---------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} { incr flops }
}
set grown_area [expr {($cell_area + $flops * $scan_growth) * (1.0 + $repair_growth)}]
puts [format "outline: cells %.1f um2, %d flops, grown %.1f um2, macros %.1f um2" \
        $cell_area $flops $grown_area $macro_area]

# A level whose width follows from its blocks sets it in its settings
set site_width 0.054
if {![info exists fixed_width]} {
  set fixed_width [expr {($grown_area / $target_util + $macro_area + $halo_area) / $core_height}]
}
set core_width [expr {ceil($fixed_width / $site_width) * $site_width}]
puts [format "outline: %.3f x %.3f um" $core_width $core_height]

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
                     -core_area [list 0 0 $core_width $core_height] \
                     -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Macros and pins
# ---------------------------------------------------------------------------
source flow/$level.macros.tcl
source flow/$level.pins.tcl

# ---------------------------------------------------------------------------
# Taps, halos and grid
# ---------------------------------------------------------------------------
tapcell -distance $tap_distance \
        -tapcell_master TAPCELL_ASAP7_75t_R \
        -endcap_master TAPCELL_ASAP7_75t_R \
        -halo_width_x $macro_halo \
        -halo_width_y $macro_halo

source flow/pdn_$grid_style.tcl

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
source flow/scan_swap.tcl

write_db  $out_dir/$level.odb
write_def $out_dir/$level.def
