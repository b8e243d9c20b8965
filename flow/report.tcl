# =============================================================================
# report.tcl : timing, clock and electrical reports of a stage
# =============================================================================

# Latency of every clock pin of a rising-edge register or memory, in ps
proc clock_pin_latencies {clock corner} {
  set latencies {}
  set head "([get_name [lindex [get_clocks $clock] 0]] ^) r "
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set latencies [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $latencies
}

proc stage_report {out_dir} {
  report_checks -path_delay max -group_path_count 10 -scene ss -fields {slew cap fanout} > $out_dir/setup_paths.txt
  report_checks -path_delay min -group_path_count 10 -scene ff > $out_dir/hold_paths.txt
  report_checks -path_delay min -group_path_count 5 -scene ss > $out_dir/hold_paths_ss.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
  report_clock_skew -setup > $out_dir/clock_skew.txt

  set metrics [open $out_dir/metrics.txt w]
  foreach corner {ss ff} {
    puts $metrics [format "setup_wns_%s_ps      %.1f" $corner [worst_slack -max -scene $corner]]
    puts $metrics [format "setup_tns_%s_ps      %.1f" $corner [total_negative_slack -max -scene $corner]]
    puts $metrics [format "hold_wns_%s_ps       %.1f" $corner [worst_slack -min -scene $corner]]
    puts $metrics [format "hold_tns_%s_ps       %.1f" $corner [total_negative_slack -min -scene $corner]]
  }

  # Insertion to registers and memories apart, since the memories hang on leaf nets
  foreach corner {ss ff} {
    set registers {}
    set memories {}
    dict for {pin latency} [clock_pin_latencies clk $corner] {
      set cell [get_cells -of_objects [get_pins $pin]]
      if {[string match fakeram* [get_property $cell ref_name]]} {
        lappend memories $latency
      } else {
        lappend registers $latency
      }
    }
    foreach kind {registers memories} {
      set values [set $kind]
      if {![llength $values]} continue
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $metrics [format "insertion_%s_%s_ps  min %.1f  mean %.1f  max %.1f  spread %.1f  (%d pins)" \
                       $kind $corner $low $mean $high [expr {$high - $low}] [llength $values]]
    }
  }

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts $metrics [format "cells               %d" $cells]
  puts $metrics [format "cell_area_um2       %.1f" $area]
  close $metrics
}
