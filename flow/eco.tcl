# =============================================================================
# eco.tcl : threshold swaps on the routed database for the last misses
# =============================================================================

source flow/corners.tcl
source flow/$level.tcl

read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$level.spef
read_spef -corner ss $out_dir/$level.spef
read_spef -corner ff $out_dir/$level.spef

# A cell of the same size in a faster flavour has the same layout and pins,
# so a swap needs no new wires. Each round swaps the cells of the worst
# failing paths one step (RVT to LVT, LVT to SLVT) and keeps a swap only if
# hold still meets.
set faster {_75t_R _75t_L _75t_L _75t_SL}

# The scan-out port buffers are dont_touch, so that repair keeps them, but a
# flavour swap leaves the buffer in place and is allowed.
proc swap_flavour {cell master} {
  set inst [sta::sta_to_db_inst $cell]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  $inst setDoNotTouch $kept
}
set eco_setup_margin 10
set rounds 0
set swapped 0
while {[worst_slack -max -scene ss] < $eco_setup_margin && $rounds < 10} {
  incr rounds
  set candidates {}
  foreach path [find_timing_paths -path_delay max -scene ss -group_path_count 50 -endpoint_path_count 1 \
                  -slack_max $eco_setup_margin] {
    foreach pin [[$path path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_property $cell is_macro]} continue
      dict set candidates [get_full_name $cell] $cell
    }
  }
  set progress 0
  foreach cell [dict values $candidates] {
    set master [get_property $cell ref_name]
    set target [string map $faster $master]
    if {$target eq $master || [get_lib_cells -quiet */$target] eq ""} continue
    set hold_before [worst_slack -min -scene ff]
    swap_flavour $cell $target
    if {[worst_slack -min -scene ff] < min($hold_before, 0.0)} {
      swap_flavour $cell $master
      continue
    }
    incr swapped
    incr progress
  }
  puts [format "eco round %d: %d cells swapped, setup %.1f ps, hold %.1f ps" $rounds $progress \
          [worst_slack -max -scene ss] [worst_slack -min -scene ff]]
  if {!$progress} break
}
puts [format "eco: %d cells swapped in %d rounds" $swapped $rounds]

# Slews. Extraction of the routed wires adds a little to what repair saw, so
# a pin within eco_slew_margin of its limit gets a faster driver, by the same
# swaps. The func SDC holds scan_en at 0 and hides its tree, which is timed
# free here.
set eco_slew_margin 20
unset_case_analysis [get_ports scan_en]
set_max_transition [expr {320 - $eco_slew_margin}] [current_design]
set slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  set progress 0
  foreach cell [dict values $drivers] {
    set master [get_property $cell ref_name]
    set target [string map $faster $master]
    if {$target eq $master || [get_lib_cells -quiet */$target] eq ""} continue
    set hold_before [worst_slack -min -scene ff]
    swap_flavour $cell $target
    if {[worst_slack -min -scene ff] < min($hold_before, 0.0)} {
      swap_flavour $cell $master
      continue
    }
    incr slew_swaps
    incr progress
  }
  puts [format "eco slew round %d: %d drivers of %d swapped" $round $progress [dict size $drivers]]
  if {!$progress} break
}
set_case_analysis 0 [get_ports scan_en]
puts [format "eco: %d drivers swapped for slew" $slew_swaps]

write_db  $out_dir/$level.odb
write_def $out_dir/$level.def
