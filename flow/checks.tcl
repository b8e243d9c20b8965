# =============================================================================
# checks.tcl : constraint, macro and supply checks that stop the flow
# =============================================================================

proc flow_fail {message} {
  puts "FLOW CHECK FAILED: $message"
  error $message
}

# Constraints read with every object query watched
proc read_sdc_checked {sdc} {
  set ::unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::checked_QUERY {*}$args]
      if {![llength $found]} { lappend ::unmatched "QUERY $args" }
      return $found
    }]
  }
  read_sdc $sdc
  foreach query $queries {
    rename ::$query {}
    rename ::checked_$query ::$query
  }
  if {[llength $::unmatched]} {
    flow_fail "$sdc names objects that match nothing: [join $::unmatched {; }]"
  }
}

# Every timing endpoint constrained
proc check_endpoints {} {
  set text [with_output_to_variable report { check_setup -unconstrained_endpoints -no_clock -verbose }]
  if {[string trim $report] ne ""} {
    puts $report
    flow_fail "unconstrained endpoints or unclocked registers"
  }
}

# Macros inside the core, off each other and fixed
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { flow_fail "macro $name is not fixed" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        flow_fail "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Every supply pin on a supply net, and the grid joined to every instance
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        incr open
      }
    }
  }
  if {$open} { flow_fail "$open supply pins are unconnected" }
  check_power_grid -net VDD
  check_power_grid -net VSS
}
