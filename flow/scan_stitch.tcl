# =============================================================================
# scan_stitch.tcl : stitch scan chains by location
# =============================================================================

# Clock domain of a flop, found by walking its clock net back through clock
# gates and buffers to a port.
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

proc flop_x {flop} { lindex [$flop getLocation] 0 }
proc flop_y {flop} { lindex [$flop getLocation] 1 }

# Scan flops by domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_port $inst] $inst
}

# A synchronizer's first stage is followed in its chain by its own second
# stage, so no chain leaves the first stage for another flop.
set partners {}
foreach flops [dict values $domains] {
  foreach flop $flops {
    set name [$flop getName]
    if {![string match $sync_first_stage $name]} continue
    set second [$block findInst [string map {stage1 stage2} $name]]
    if {$second ne "NULL"} { dict set partners $name $second }
  }
}
set seconds [lmap second [dict values $partners] { $second getName }]

set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_out_gate   [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_out_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set band [expr {round(2.16 * $dbu)}]
set chain_index [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]
set report [open $out_dir/scan_chains.txt w]
foreach {domain count} $scan_groups {
  if {![dict exists $domains $domain]} { error "scan stitch: no scan flops on $domain" }
  set flops [lmap flop [dict get $domains $domain] {
    expr {[$flop getName] in $seconds ? [continue] : $flop}
  }]

  # Strips of equal flop count from west to east, a chain each
  set flops [lsort -command {apply {{a b} { expr {[flop_x $a] - [flop_x $b]} }}} $flops]
  set per_chain [expr {int(ceil(double([llength $flops]) / $count))}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $flops [expr {$strip * $per_chain}] [expr {($strip + 1) * $per_chain - 1}]]

    # Serpentine through bands of eight rows
    set keyed [lmap flop $members {
      set row [expr {[flop_y $flop] / $band}]
      set x [expr {$row % 2 ? -[flop_x $flop] : [flop_x $flop]}]
      list $row $x $flop [[[$flop findITerm CLK] getNet] getName]
    }]
    set serpentine [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    # Flops behind one clock gate are kept together, in the order the
    # serpentine meets them, so that most neighbours in a chain share a clock
    # branch and need no hold delay between them.
    set first_seen {}
    set position 0
    foreach item $serpentine {
      set clock [lindex $item 3]
      if {![dict exists $first_seen $clock]} { dict set first_seen $clock $position }
      incr position
    }
    set grouped [lmap item $serpentine { list [dict get $first_seen [lindex $item 3]] $item }]

    set ordered {}
    foreach entry [lsort -integer -index 0 $grouped] {
      set flop [lindex $entry 1 2]
      lappend ordered $flop
      if {[dict exists $partners [$flop getName]]} { lappend ordered [dict get $partners [$flop getName]] }
    }

    # Chain input, flop to flop, chain output
    set scan_in  [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$chain_index"]
      $scan_in connect $net
    }
    foreach flop $ordered {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $net
      }
    }

    # The RTL ties scan_out low. The tie goes once no port or pin reads it.
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set drivers [lmap iterm [$tied getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
      if {[llength $drivers] == [llength [$tied getITerms]]} {
        foreach iterm $drivers { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tied
      }
    }
    # The chain leaves through an AND with scan_en, so that scan_out stays low
    # in functional mode as the RTL ties it, and then through a buffer. Port
    # buffering passes over an output that is constant in functional mode.
    set gate [odb::dbInst_create $block $scan_out_gate "scan_out_gate_$chain_index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable_net
    set gated [odb::dbNet_create $block "scan_out_gated_$chain_index"]
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create $block $scan_out_buffer "scan_out_buffer_$chain_index"]
    [$buffer findITerm A] connect $gated
    set buffered [odb::dbNet_create $block "scan_out_buffered_$chain_index"]
    [$buffer findITerm Y] connect $buffered
    $scan_out connect $buffered
    foreach inst [list $gate $buffer] {
      $inst setLocation {*}[[lindex $ordered end] getLocation]
      $inst setPlacementStatus PLACED
    }
    $buffer setDoNotTouch 1

    puts $report [format "chain %2d  %-8s %5d flops  first %s  last %s" $chain_index $domain \
                    [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
    incr chain_index
  }
}
close $report
global_connect

puts "scan stitch: $chain_index chains"
