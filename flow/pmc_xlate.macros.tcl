# =============================================================================
# pmc_xlate.macros.tcl : chain and handle macro placement
# =============================================================================

set chain  {}
set handle {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set name [$inst getName]
  if {[string match $chain_macros $name]} { lappend chain $name }
  if {[string match $handle_macros $name]} { lappend handle $name }
}
set chain  [lsort -dictionary $chain]
set handle [lsort -dictionary $handle]
if {[llength $chain] != 4 || [llength $handle] != 2} {
  error "pmc_xlate: expected 4 chain and 2 handle macros, found [llength $chain] and [llength $handle]"
}

# Chain macros
# Ways 0 and 2 stand in the west column, 1 and 3 in the east, stacked from
# the south edge, so the hop logic between them reaches all four address
# pins. The west column is mirrored to face the centre. The upper macro
# stands two rows clear of the lower one, because pins next to the abutment
# cannot be reached within the spacing to the other macro.
set east_x [expr {$core_width - $sram_width}]
foreach name $chain way {0 1 2 3} {
  set y [expr {$way < 2 ? 0.0 : $sram_height + $stack_gap}]
  if {$way % 2} {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list 0.0 $y] -orientation MY
  }
}

# Handle macros at the north end, under the port strip
set handle_y [expr {$core_height - $port_strip - $sram_height}]
place_macro -macro_name [lindex $handle 0] -location [list 0.0 $handle_y] -orientation MY
place_macro -macro_name [lindex $handle 1] -location [list $east_x $handle_y] -orientation R0

foreach name [concat $chain $handle] {
  [$block findInst $name] setPlacementStatus FIRM
}
