# =============================================================================
# flat_eco.tcl : threshold swaps of the top's own cells for flat misses
# =============================================================================

# The top's sign-off times its output ports from the mean clock arrival of
# its own registers, and flat timing from the mean over every register of
# both levels, which the partitions' shorter trees pull about 50 ps earlier.
# A top path to a cluster port can therefore meet in the top's own timing and
# miss in flat timing. This stage runs after eco.tcl, on the top's routed
# database, in three sessions (FLAT_ECO_STEP):
#
#   netlist  writes the top's netlist of the ECO database
#   find     times the flat design at SS in func mode, as flat timing does,
#            and swaps the top's own cells on paths below flat_eco_margin one
#            flavour faster, round by round, into a list
#   apply    makes those swaps on the top's database, each kept only if the
#            top's hold at FF still meets, and writes the database again
#
# Partition cells are never touched: their layouts are signed off alone.
#
# No stage runs it now: the routed top of R43 meets flat timing with no swap.
# It ran in the top's ECO stage up to commit 2e5feb5 (R41: 18 swaps), where
# the Makefile called each step with the ECO stage's environment, DB set to
# the ECO database, SDC to constraints/pmc_top.func.sdc and FLAT_MACRO_LIBS to
# the partitions' memory views.

set step $::env(FLAT_ECO_STEP)
set flat_eco_margin 10
set faster {_75t_R _75t_L _75t_L _75t_SL}
set swap_list $::env(OUT_DIR)/flat_swaps.txt

if {$step eq "find"} {
  set out_dir $::env(OUT_DIR)
  set_thread_count $::env(THREADS)
  foreach lib [concat $::env(SLOW_LIBS) $::env(FLAT_MACRO_LIBS)] { read_liberty $lib }
  foreach level {pmc_bank pmc_xlate} { read_verilog build/$level/final/$level.v }
  read_verilog $out_dir/pmc_top.v
  link_design pmc_top
  read_spef $out_dir/pmc_top.spef
  foreach {instance level} {u_bank0 pmc_bank u_bank1 pmc_bank u_bank2 pmc_bank u_bank3 pmc_bank
                            u_xlate pmc_xlate} {
    read_spef -path $instance build/$level/final/$level.spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/pmc_top.func.sdc
  set_propagated_clock [all_clocks]

  puts [format "flat eco: setup %.1f ps at SS before" [worst_slack -max]]
  set swaps [dict create]
  for {set round 1} {$round <= 10 && [worst_slack -max] < $flat_eco_margin} {incr round} {
    set candidates [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max $flat_eco_margin] {
      foreach pin [[$path path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set name [get_full_name $cell]
        # Top cells have no hierarchy separator; partitions are macros here
        if {[string first / $name] >= 0} continue
        # Clock gates stay as the tree was balanced with them
        if {[string match ICG* [get_property $cell ref_name]]} continue
        dict set candidates $name $cell
      }
    }
    set progress 0
    dict for {name cell} $candidates {
      set master [get_property $cell ref_name]
      set target [string map $faster $master]
      if {$target eq $master || [get_lib_cells -quiet */$target] eq ""} continue
      replace_cell $cell [lindex [get_lib_cells */$target] 0]
      dict set swaps $name $target
      incr progress
    }
    puts [format "flat eco round %d: %d cells swapped, setup %.1f ps" $round $progress [worst_slack -max]]
    if {!$progress} break
  }
  set file [open $swap_list w]
  dict for {name target} $swaps { puts $file "$name $target" }
  close $file
  puts [format "flat eco: %d swaps listed, setup %.1f ps at SS after" [dict size $swaps] [worst_slack -max]]
  exit 0
}

source flow/corners.tcl
source flow/$level.tcl
read_db $::env(DB)

if {$step eq "netlist"} {
  write_verilog $out_dir/$level.v
  exit 0
}

if {$step ne "apply"} { error "flat eco: unknown step $step" }

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner ss $out_dir/$level.spef
read_spef -corner ff $out_dir/$level.spef
puts [format "flat eco: top setup %.1f ps at SS, hold %.1f ps at FF before" \
        [worst_slack -max -scene ss] [worst_slack -min -scene ff]]

set cells [dict create]
foreach cell [get_cells *] { dict set cells [get_full_name $cell] $cell }

proc swap_flavour {cell master} {
  set inst [sta::sta_to_db_inst $cell]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  $inst setDoNotTouch $kept
}

set applied 0
set refused 0
set file [open $swap_list r]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} continue
  set target [lindex $line end]
  set name [string range $line 0 end-[expr {[string length $target] + 1}]]
  if {![dict exists $cells $name]} { error "flat eco: no cell $name in the top's database" }
  set cell [dict get $cells $name]
  set master [get_property $cell ref_name]
  set hold_before [worst_slack -min -scene ff]
  swap_flavour $cell $target
  if {[worst_slack -min -scene ff] < min($hold_before, 0.0)} {
    swap_flavour $cell $master
    incr refused
    continue
  }
  incr applied
}
close $file
puts [format "flat eco: %d swaps made, %d refused for hold; top setup %.1f ps at SS, hold %.1f ps at FF" \
        $applied $refused [worst_slack -max -scene ss] [worst_slack -min -scene ff]]

write_db  $out_dir/$level.odb
write_def $out_dir/$level.def
