# =============================================================================
# cts.tcl : port buffers, clock tree and repair after the tree
# =============================================================================

source flow/corners.tcl
source flow/$level.tcl
source flow/report.tcl

read_db $::env(DB)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
buffer_ports
detailed_placement

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The tree builder gives memories a tree of their own, which clocks them well
# ahead of the registers. Their clock pins are taken off before the tree and
# joined to the register tree after it.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  lappend memory_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
                     -sink_clustering_size $clock_cluster {*}[clock_tree_options]

# A leaf net qualifies if it is driven by a tree buffer whose path back to the
# clock port passes only buffers and an even number of inverters, so the
# memory sees the ungated clock it was connected to.
proc leaf_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
proc ungated_leaf {net root} {
  set inversions 0
  while {$net ne "NULL"} {
    if {$net eq $root} { return [expr {$inversions % 2 == 0}] }
    set driver [leaf_driver $net]
    if {$driver eq ""} { return 0 }
    set master [[$driver getInst] getMaster]
    switch -glob [$master getName] {
      BUF*  {}
      INV*  { incr inversions }
      default { return 0 }
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

if {[llength $memory_clocks]} {
  set root [lindex $memory_clocks 1]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$net getName]] || ![ungated_leaf $net $root]} continue
    dict set leaves [$net getName] [lrange [[leaf_driver $net] getAvgXY] 1 2]
  }
  puts "memory clocks: [dict size $leaves] ungated leaf nets"

  # A memory clock pin loads as much as 50 register pins, so each memory gets a
  # buffer of its own, fed from the net above the nearest leaf buffer and placed
  # beside that buffer. It then sees about the registers' latency.
  set dbu [$block getDbUnitsPerMicron]
  foreach {iterm root} $memory_clocks {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set best ""
    set best_distance 0
    dict for {name location} $leaves {
      lassign $location leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    set leaf_buffer [[leaf_driver [$block findNet $best]] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    $iterm connect $parent
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    set memory [[$iterm getInst] getName]
    insert_buffer -buffer_cell $memory_clock_cell -load_pins [get_pins $memory/clk] \
                  -location [list [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]] \
                  -buffer_name clkbuf_memory -net_name clknet_memory
    puts [format "memory clock: %s from %s, beside %s" $memory [$parent getName] [$leaf_buffer getName]]
  }
  detailed_placement
}

# ---------------------------------------------------------------------------
# Repair after the tree
# ---------------------------------------------------------------------------
# Port budgets move to the mean clock arrival once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
keep_port_nets 1
repair_timing -hold -hold_margin $hold_margin
keep_port_nets 0
set_dont_use $hold_cells
repair_scan_enable
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_report $out_dir
report_cts > $out_dir/cts.txt

write_db  $out_dir/$level.odb
write_def $out_dir/$level.def
