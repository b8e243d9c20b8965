# =============================================================================
# pdn_top.tcl : top grid, M8/M9 mesh over rails and partitions
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The rails cross under M7 straps, the only vertical layer that is
# free over the partitions, and M7 meets the M8 straps. M8 and M9 carry the
# supply only, so top signals keep M1 to M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 9.6 -offset 2.0

# M8 runs in pairs of 1.6 um straps on an 8 um pitch, VSS centred 2.3 um and
# VDD 5.5 um above the partitions' south edge and every 8 um after. Those are
# the landing sites where the partitions' supply pins lie, so each pin takes
# its stack straight under its strap. The bank's tag memories draw 5.3 mA each
# and sit between two sites of each net at most 1.6 um from their centres.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 8.0 -offset 3.116

# M9 runs in pairs of 1.8 um straps 1.2 um apart on a 6 um pitch, so that it
# spreads the bumps' current along y with 60% of the layer. Nothing else uses
# M9.
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0

# Via arrays keep their cuts apart by more than the default, which breaks the
# kit's via spacing: 0.078 um in stacks through V6, where the default left
# V6 cuts 34 nm apart against 45 (V6.S.1-2-3), and 0.114 um between M8 and
# M9.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions, their M5 supply pins under the M8 straps. A stack there is as
# tall as the M8 strap is wide unless its arrays are cut short, and the kit
# allows an M6 shape at most 0.64 um tall (M6.W.2): eight rows of cuts make
# the M6 pad 0.60 um.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {pmc_bank pmc_xlate} \
                -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8

pdngen

# ---------------------------------------------------------------------------
# Partition supply pins under the M8 straps
# ---------------------------------------------------------------------------
# A partition's supply pins are set where this grid's M8 straps cross it. A
# floorplan change that moves the row or the straps would leave them unfed.
set m8 [[ord::get_db_tech] findLayer M8]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match pmc_* [$master getName]]} continue
  set origin [$inst getOrigin]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [[$inst findITerm [$mterm getName]] getNet]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m8} { lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x0 [expr {[lindex $origin 0] + [$box xMin]}]
        set x1 [expr {[lindex $origin 0] + [$box xMax]}]
        set y0 [expr {[lindex $origin 1] + [$box yMin]}]
        set y1 [expr {[lindex $origin 1] + [$box yMax]}]
        set covered 0
        foreach strap $straps {
          lassign $strap sx0 sy0 sx1 sy1
          if {$sx0 <= $x0 && $x1 <= $sx1 && $sy0 <= $y0 && $y1 <= $sy1} { set covered 1; break }
        }
        if {!$covered} {
          error "pdn: [$inst getName] [$mterm getName] pin at ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}]) has no M8 strap over it"
        }
      }
    }
  }
}
