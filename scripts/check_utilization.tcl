# =============================================================================
# check_utilization.tcl : placed partition utilization of free area
# =============================================================================

set target    0.54
set tolerance 0.01
set halo      2.0

set level $::env(LEVEL)
if {![file exists $::env(DB)]} {
  puts "utilization  $level  missing $::env(DB)  FAIL"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# A test case edits the database here
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

# Core, and macros grown by their halo and clipped to the core
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]

set keepouts {}
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {max($core_x0, [$box xMin] / $dbu - $halo)}] \
                           [expr {max($core_y0, [$box yMin] / $dbu - $halo)}] \
                           [expr {min($core_x1, [$box xMax] / $dbu + $halo)}] \
                           [expr {min($core_y1, [$box yMax] / $dbu + $halo)}]]
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Area covered by the keep-outs, counted once where halos overlap
set xs [lsort -real -unique [concat {*}[lmap box $keepouts { list [lindex $box 0] [lindex $box 2] }]]]
set ys [lsort -real -unique [concat {*}[lmap box $keepouts { list [lindex $box 1] [lindex $box 3] }]]]
set covered 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set x0 [lindex $xs $i]
  set x1 [lindex $xs [expr {$i + 1}]]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y0 [lindex $ys $j]
    set y1 [lindex $ys [expr {$j + 1}]]
    foreach box $keepouts {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1} {
        set covered [expr {$covered + ($x1 - $x0) * ($y1 - $y0)}]
        break
      }
    }
  }
}

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set free_area [expr {$core_area - $covered}]
set utilization [expr {$cell_area / $free_area}]
set pass [expr {abs($utilization - $target) <= $tolerance}]

puts [format "utilization  %-9s  core %.0f um2, macros %.0f, halos %.0f, free %.0f, cells %.0f" \
        $level $core_area $macro_area [expr {$covered - $macro_area}] $free_area $cell_area]
puts [format "utilization  %-9s  %.1f%% of free area  limit %.0f%% +/- %.0f  %s" \
        $level [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $tolerance}] \
        [expr {$pass ? "PASS" : "FAIL"}]]
exit [expr {$pass ? 0 : 1}]
