# =============================================================================
# check_clock_tree.tcl : flat clock insertion and skew, both levels
# =============================================================================

set insertion_limit 595.0
set skew_limit      100.0
set banks           {u_bank0 u_bank1 u_bank2 u_bank3}

set failures 0
proc report {figure value limit pass} {
  puts [format "clock  %-30s  %-14s  limit %-10s  %s" $figure $value $limit [expr {$pass ? "PASS" : "FAIL"}]]
  if {!$pass} { incr ::failures }
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
set inputs [concat $::env(NETLISTS) $::env(TOP_SPEF) $::env(BANK_SPEF) $::env(XLATE_SPEF) $::env(SDC)]
set missing [lmap file $inputs { expr {[file exists $file] ? [continue] : $file} }]
if {[llength $missing]} {
  foreach file $missing { puts "clock  missing input $file  FAIL" }
  exit 1
}

set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) { read_liberty $lib }
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
link_design pmc_top
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

read_spef $::env(TOP_SPEF)
foreach bank $banks { read_spef -path $bank $::env(BANK_SPEF) }
read_spef -path u_xlate $::env(XLATE_SPEF)

# ---------------------------------------------------------------------------
# Arrival at every flop and macro clock pin of clk
# ---------------------------------------------------------------------------
set groups [concat $banks u_xlate top]
foreach group $groups { set latest($group) {} }
set all {}
set unclocked 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {![regexp {^(SDF|DFF|fakeram)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e9} {
    incr unclocked
    continue
  }
  set group [lindex [split [get_full_name $pin] /] 0]
  if {$group ni $groups} { set group top }
  lappend latest($group) $arrival
  lappend all $arrival
}

# Every net of the clock network carries parasitics, or its wire is left out
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> driver]} continue
  set object [get_pins -quiet $driver]
  if {![llength $object]} { set object [get_ports -quiet $driver] }
  if {[llength $object] && [llength [get_property $object clocks]]} {
    if {[incr unannotated] <= 5} { puts "clock  no parasitics on the net of $driver" }
  }
}
report "clock nets without parasitics" $unannotated "0" [expr {$unannotated == 0}]
report "sinks without a clock" $unclocked "0" [expr {$unclocked == 0 && [llength $all] > 0}]
foreach group $groups {
  if {![llength $latest($group)]} {
    report "insertion $group" "no sinks" [format "%.0f ps" $insertion_limit] 0
    continue
  }
  set worst [tcl::mathfunc::max {*}$latest($group)]
  report "insertion $group" [format "%.1f ps" $worst] [format "%.0f ps" $insertion_limit] \
         [expr {$worst <= $insertion_limit}]
}
if {[llength $all]} {
  set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  report "skew, [llength $all] sinks" [format "%.1f ps" $skew] [format "%.0f ps" $skew_limit] \
         [expr {$skew <= $skew_limit}]
}

exit [expr {$failures ? 1 : 0}]
