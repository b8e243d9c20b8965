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
# Macros
# ---------------------------------------------------------------------------
source flow/$level.macros.tcl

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
# Pins
# ---------------------------------------------------------------------------
# Pins are placed after the grid and kept off the stretches of edge where a
# vertical strap ends or a macro stands. A pin there breaks the end-of-line
# keep-out against the strap and its via stack, or the spacing to the macro's
# obstruction, which the router cannot mend.
set strap_margin 0.25
set macro_margin 1.0
set die [$block getDieArea]
set edge_exclusions {}
proc exclude_stretch {edge low high} {
  set die [[ord::get_db_block] getDieArea]
  set length [expr {double($edge in {left right} ? [$die dy] : [$die dx]) / $::dbu}]
  lappend ::edge_exclusions -exclude [format "%s:%.3f-%.3f" $edge [expr {max($low, 0.0)}] [expr {min($high, $length)}]]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL" || [$box getDY] < [$box getDX]} continue
      # M8 and M9 carry no signal and stand no stack at an edge
      if {[$layer getRoutingLevel] > 7} continue
      set low  [expr {double([$box xMin]) / $dbu - $strap_margin}]
      set high [expr {double([$box xMax]) / $dbu + $strap_margin}]
      if {[$box yMin] <= [$die yMin]} { exclude_stretch bottom $low $high }
      if {[$box yMax] >= [$die yMax]} { exclude_stretch top $low $high }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu - $macro_margin}]
  set x1 [expr {double([$box xMax]) / $dbu + $macro_margin}]
  set y0 [expr {double([$box yMin]) / $dbu - $macro_margin}]
  set y1 [expr {double([$box yMax]) / $dbu + $macro_margin}]
  if {[$box yMin] <= [$die yMin]} { exclude_stretch bottom $x0 $x1 }
  if {[$box yMax] >= [$die yMax]} { exclude_stretch top $x0 $x1 }
  if {[$box xMin] <= [$die xMin]} { exclude_stretch left $y0 $y1 }
  if {[$box xMax] >= [$die xMax]} { exclude_stretch right $y0 $y1 }
}
set edge_exclusions [lsort -unique -stride 2 -index 1 $edge_exclusions]
puts "pins: [expr {[llength $edge_exclusions] / 2}] stretches of edge left free"

# Nearest place on an edge outside those stretches, for pins placed by hand
proc free_edge_position {edge x} {
  foreach {option stretch} $::edge_exclusions {
    if {![regexp "^$edge:(\\S+)-(\\S+)$" $stretch -> low high]} continue
    if {$x > $low && $x < $high} {
      set x [expr {$x - $low < $high - $x ? $low - 0.1 : $high + 0.1}]
    }
  }
  return $x
}
source flow/$level.pins.tcl

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
source flow/scan_swap.tcl

write_db  $out_dir/$level.odb
write_def $out_dir/$level.def
