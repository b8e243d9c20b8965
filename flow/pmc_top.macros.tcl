# =============================================================================
# pmc_top.macros.tcl : partition row
# =============================================================================

# West to east with equal channels, every partition on the south band. The
# translator is shorter, and the room above it widens the north band at its
# centre, where the arbiter, issue stage and crossbars meet. Its memory,
# control and status pins then face the south band directly.
#
# Global routing takes a gcell (0.57 um) that a partition edge cuts as blocked
# in proportion, and the edge's pins need that gcell's tracks. At the planned
# height the north edges blocked 82% of their gcells and overflowed there, so
# the row is lowered by row_lift, which leaves each edge about half of its
# gcell.
# place_macro rounds x up to the placement grid, which widened two channels
# past 12 um, so each x is rounded down to that grid first
puts [format "partition row: channels %.2f um, edges %.2f um" $channel $edge]
set x $edge
foreach name $row_order {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "pmc_top: no partition $name" }
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set y [expr {$south_band + $row_lift}]
  set x [expr {floor($x / $macro_grid + 1e-6) * $macro_grid}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + $channel}]
}
