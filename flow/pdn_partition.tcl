# =============================================================================
# pdn_partition.tcl : partition grid, M1/M2 rails and M5 straps
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch 4.8 -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Memories, M4 supply pins under the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# ---------------------------------------------------------------------------
# Memory supply vias
# ---------------------------------------------------------------------------
# Where a 0.216 um M5 strap crosses a memory's 0.096 um M4 supply stripe, the
# kit's via rule for that strap width gives two bar cuts under an M4 plate as
# tall as the stripe. That height is an even multiple of M4's minimum width,
# which rule M4.W.3 forbids, so the plate is legal only as part of the stripe.
# A check that reads the memory without its pins sees the plate alone. Each
# such via is drawn again with the same cuts and M5 plate and with M4 on each
# cut alone: the shapes are legal on their own, and merged with the stripe the
# metal is the same as before.
set m4_width [expr {round(0.024 * $dbu)}]
set via_layers [dict create]
foreach name {M4 V4 M5} { dict set via_layers $name [[ord::get_db_tech] findLayer $name] }
set split_vias [dict create]
foreach via [$block getVias] {
  set m4_boxes {}
  set cuts {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq [dict get $via_layers M4]} { lappend m4_boxes $box }
    if {$layer eq [dict get $via_layers V4]} { lappend cuts $box }
  }
  if {[llength $m4_boxes] != 1 || [llength $cuts] < 2} continue
  set height [[lindex $m4_boxes 0] getDY]
  if {$height % (2 * $m4_width) != 0} continue
  set split [odb::dbVia_create $block "[$via getName]_split"]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq [dict get $via_layers M4]} continue
    odb::dbBox_create $split $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    if {$layer eq [dict get $via_layers V4]} {
      odb::dbBox_create $split [dict get $via_layers M4] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  dict set split_vias [$via getName] $split
  puts [format "pdn: via %s, M4 plate %.3f um tall, drawn as %s with %d cuts" \
          [$via getName] [expr {double($height) / $dbu}] [$split getName] [llength $cuts]]
}
set swapped 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set redraw {}
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      set via_name [[$box getBlockVia] getName]
      if {![dict exists $split_vias $via_name]} continue
      lappend redraw [list $box [dict get $split_vias $via_name] {*}[$box getViaXY] [$box getWireShapeType]]
    }
    foreach entry $redraw {
      lassign $entry box split x y shape
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $split $x $y $shape
      incr swapped
    }
  }
}
puts "pdn: $swapped memory supply vias drawn with M4 on each cut"

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------
# The pins are the stretches of M5 strap under the top's M8 straps, so that
# the partition's own analysis and the top's feed it at the same points. In
# partition coordinates the top's VSS straps are centred 2.3 um above the
# south edge and every 8 um after, VDD 3.2 um above VSS, each 1.6 um wide. A
# level with a landing pitch of 16 um takes every other pair. No pin is set
# within 2 um of the north or south edge, where the top reaches the signal
# pins. The top's grid script stops on a pin that no strap of its net covers.
# The grid generator makes pins of every supply shape that meets the die's
# edge, rail ends included, and those are taken off.
set landing_width  1.6
set landing_margin [expr {round(2.0 * $dbu)}]
set die [$block getDieArea]
set landing_first [dict create VSS 2.3 VDD 5.5]
set m5 [[ord::get_db_tech] findLayer M5]
foreach name {VDD VSS} {
  set net   [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
  foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set pin [odb::dbBPin_create $bterm]
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box getDY] < [$box getDX]} continue
      for {set y [dict get $landing_first $name]} {1} {set y [expr {$y + $landing_pitch}]} {
        set y0 [expr {round(($y - $landing_width / 2) * $dbu)}]
        set y1 [expr {round(($y + $landing_width / 2) * $dbu)}]
        if {$y1 > [$box yMax] || $y1 > [$die yMax] - $landing_margin} break
        if {$y0 < [$box yMin] || $y0 < [$die yMin] + $landing_margin} continue
        odb::dbBox_create $pin $m5 [$box xMin] $y0 [$box xMax] $y1
        incr count
      }
    }
  }
  if {!$count} { error "pdn: no M5 strap of $name under a landing site" }
  $pin setPlacementStatus FIRM
  puts "pdn: $count supply pins on $name"
}
