# =============================================================================
# utilization_low.tcl : a quarter of the standard cells removed
# =============================================================================

set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  # The database refuses to remove a dont_touch cell (the scan-out buffers)
  if {[$inst isDoNotTouch]} continue
  if {[incr count] % 4 == 0} { odb::dbInst_destroy $inst }
}
