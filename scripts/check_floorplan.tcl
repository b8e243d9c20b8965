# =============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# =============================================================================

source flow/setup.tcl
source flow/$level.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A test case edits the database or the settings here
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}
proc um {value} { expr {double($value) / $::dbu} }

# ---------------------------------------------------------------------------
# Utilization of the free area
# ---------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area  0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set halo_loss [expr {$core_area - $macro_area - $row_area}]
set utilization [expr {$cell_area / $row_area}]
puts [format "utilization  %.1f%% of %.0f um2 free (core %.0f, macros %.0f, halos %.0f)" \
        [expr {100 * $utilization}] $row_area $core_area $macro_area $halo_loss]
if {[info exists util_limit]} {
  if {$utilization > $util_limit} {
    fail [format "utilization %.1f%% is over the limit of %.0f%%" [expr {100 * $utilization}] [expr {100 * $util_limit}]]
  }
} elseif {abs($utilization - $target_util) > 0.06} {
  fail [format "utilization %.1f%% is more than 6 points from the target %.0f%%" \
          [expr {100 * $utilization}] [expr {100 * $target_util}]]
}

# ---------------------------------------------------------------------------
# Macros: memories with pins to the core, halos kept clear
# ---------------------------------------------------------------------------
set mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
set halo  [expr {round($macro_halo * $dbu)}]
foreach macro $macros {
  set name   [$macro getName]
  set box    [$macro getBBox]
  set orient [$macro getOrient]
  set west   [expr {([$box xMin] + [$box xMax]) / 2 < $mid_x}]
  if {[string match fakeram* [[$macro getMaster] getName]]} {
    # The memories have every pin on their west edge
    if {$west && $orient ni {MY R180}} { fail "$name stands west with orientation $orient, so its pins face the edge" }
    if {!$west && $orient ni {R0 MX}} { fail "$name stands east with orientation $orient, so its pins face the edge" }
  }
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
      fail "[$inst getName] lies inside the halo of $name"
      break
    }
  }
}

# ---------------------------------------------------------------------------
# Pins on their edges and layers
# ---------------------------------------------------------------------------
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} { fail "pin $name is not placed"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {$y >= [$die yMax] - 100 ? "north" : $y <= [$die yMin] + 100 ? "south" :
                  $x <= [$die xMin] + 100 ? "west" : "east"}]
  set wanted ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} { set wanted $side; break }
  }
  if {$wanted ne "" && $edge ni $wanted} { fail "pin $name is on the $edge edge, wanted $wanted" }
  if {[scan $layer M%d number] == 1 && $number > [scan $max_routing_layer M%d]} {
    fail "pin $name is on $layer, above $max_routing_layer"
  }
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
set chains [expr {[tcl::mathop::+ {*}[lmap {domain count} $scan_groups { set count }]]}]
set flops 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
    if {[[$inst findITerm SI] getNet] eq "NULL"} { fail "scan flop [$inst getName] has no scan input" }
  } elseif {[string match DFFHQN* $master]} {
    incr plain
  }
}
if {$plain} { fail "$plain flops were not swapped for scan flops" }
set first_chain [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]
for {set chain $first_chain} {$chain < $first_chain + $chains} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  # Walk back through the buffers that repair put on the port and the gate
  # that holds scan_out low in functional mode
  set net [$scan_out getNet]
  set driver ""
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^(BUF|INV|AND2)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} {
    fail "scan_out\[$chain\] is not driven by a scan flop"
    continue
  }
  if {[string match $sync_first_stage [$driver getName]]} {
    fail "chain $chain ends on the synchronizer stage [$driver getName]"
  }
  # Forward through the input buffers to the first scan input
  set nets [list [$scan_in getNet]]
  set reached 0
  while {[llength $nets] && !$reached} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SI"} { set reached 1 }
        if {$pin eq "A" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  if {!$reached} { fail "scan_in\[$chain\] reaches no scan input" }
}
puts "scan         $flops scan flops in $chains chains"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
# The flow's layers against the locked limits
set limits [open signoff/$level.limits.toml]
while {[gets $limits line] >= 0} {
  if {[regexp {^\s*top_layer\s*=\s*"(\w+)"} $line -> layer] && $layer ne $max_routing_layer} {
    fail "signal layers end at $max_routing_layer, the limits say $layer"
  }
  if {[regexp {^\s*top_supply_layer\s*=\s*"(\w+)"} $line -> layer] && $layer ne $max_supply_layer} {
    fail "supply layers end at $max_supply_layer, the limits say $layer"
  }
}
close $limits
if {[lindex [split $signal_layers -] end] ne $max_routing_layer} {
  fail "placement and repair use $signal_layers, not up to $max_routing_layer"
}

set supply_layer [[[ord::get_db] getTech] findLayer $max_supply_layer]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$supply_layer getRoutingLevel]} {
        fail "supply [$net getName] has a wire on [$layer getName], above $max_supply_layer"
        break
      }
    }
  }
}

if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: passed"
