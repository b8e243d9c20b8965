# =============================================================================
# outline_wide_channel.tcl : translator moved 6 um east
# =============================================================================

set inst [$block findInst u_xlate]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + round(6 * $dbu)}] $y
