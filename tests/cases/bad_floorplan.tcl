# =============================================================================
# bad_floorplan.tcl : a west data macro facing the edge, one chain cut
# =============================================================================

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {[$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
