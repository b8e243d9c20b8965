# =============================================================================
# pmc_bank.macros.tcl : data and tag macro placement
# =============================================================================

set data_macros {}
set tag_macros  {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend data_macros [$inst getName] }
    fakeram7_64x28  { lappend tag_macros  [$inst getName] }
  }
}
set data_macros [lsort -dictionary $data_macros]
set tag_macros  [lsort -dictionary $tag_macros]
if {[llength $data_macros] != 4 || [llength $tag_macros] != 4} {
  error "pmc_bank: expected 4 data and 4 tag macros, found [llength $data_macros] and [llength $tag_macros]"
}

# Data macros
# Quarters 0 and 2 feed rsp_data[127:0] and stand in the west column, 1 and 3
# in the east column. Their pins are all on one M4 edge, so the west column is
# mirrored to face the central datapath. The upper macro stands two rows
# clear of the lower one, because pins next to the abutment cannot be reached
# within the spacing to the other macro.
foreach name $data_macros quarter {0 1 2 3} {
  set east [expr {$quarter % 2}]
  set y    [expr {$quarter < 2 ? $data_height + $stack_gap : 0.0}]
  if {$east} {
    place_macro -macro_name $name -location [list [expr {$core_width - $data_width}] $y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list 0.0 $y] -orientation MY
  }
}

# Tag macros
# Ways 0 and 2 on the west, 1 and 3 on the east, pins facing the compare logic
# between them, below the strip of port registers on the north edge.
set tag_top [expr {$core_height - $port_strip - $tag_height}]
foreach name $tag_macros way {0 1 2 3} {
  set east [expr {$way % 2}]
  set y    [expr {$way < 2 ? $tag_top : $tag_top - $tag_gap - $tag_height}]
  if {$east} {
    set x [expr {$core_width - $data_width - 2 * $macro_halo - $tag_width}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
  } else {
    set x [expr {$data_width + 2 * $macro_halo}]
    place_macro -macro_name $name -location [list $x $y] -orientation MY
  }
}

foreach name [concat $data_macros $tag_macros] {
  [$block findInst $name] setPlacementStatus FIRM
}
