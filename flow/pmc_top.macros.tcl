# =============================================================================
# pmc_top.macros.tcl : partition row
# =============================================================================

# West to east with equal channels, the banks on the south band. The
# translator is shorter and is aligned to the banks' north edge, where its
# request and result pins meet the arbiter and issue stage.
puts [format "partition row: channels %.2f um, edges %.2f um" $channel $edge]
set x $edge
foreach name $row_order {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "pmc_top: no partition $name" }
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set y [expr {$south_band + $bank_height - $height}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + $channel}]
}
