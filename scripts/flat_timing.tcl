# =============================================================================
# flat_timing.tcl : timing across both levels from final netlists
# =============================================================================

set corner   $::env(CORNER)
set mode     $::env(MODE)
set out_dir  $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Libraries of one corner
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }

# Netlists and parasitics
foreach level {pmc_bank pmc_xlate pmc_top} {
  read_verilog build/$level/final/$level.v
}
link_design pmc_top

set copies {u_bank0 pmc_bank u_bank1 pmc_bank u_bank2 pmc_bank u_bank3 pmc_bank u_xlate pmc_xlate}
read_spef build/pmc_top/final/pmc_top.spef
foreach {instance level} $copies {
  read_spef -path $instance build/$level/final/$level.spef
}

set ::clock_tree_built 1
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/pmc_top.$mode.sdc"}]
read_sdc $sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Whole design
# ---------------------------------------------------------------------------
set report [open $out_dir/summary.txt w]
puts $report [format "corner %s mode %s" $corner $mode]
puts $report [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $report [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $report [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $report [format "hold_tns_ps %.1f" [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 20 -digits 1 > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out_dir/hold_paths.txt

# Five worst endpoints each way, with their start points
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary -digits 1 \
  > $out_dir/worst_setup.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format summary -digits 1 \
  > $out_dir/worst_hold.txt

proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Insertion of the fabric clock through both levels
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![timed $arrival]} continue
  lappend arrivals $arrival
}
if {[llength $arrivals]} {
  set arrivals [lsort -real $arrivals]
  set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "insertion_ps min %.1f mean %.1f max %.1f spread %.1f pins %d" \
                  [lindex $arrivals 0] $mean_arrival [lindex $arrivals end] \
                  [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [llength $arrivals]]
} else {
  error "flat timing: no clocked register of clk"
}

# ---------------------------------------------------------------------------
# Port groups of each partition copy
# ---------------------------------------------------------------------------
# A group is the pins of one interface in one direction, and its slack is
# the worst over those pins. Its need is the time that the top takes outside
# the partition, counted from the mean clock arrival as the partition's port
# budgets are: the latest arrival at an input pin, and for an output pin the
# cycle less the time between the mean arrival and its required time.
set interfaces {req rsp mem ctl sts res}

proc group_pins {instance interface direction} {
  set pins {}
  foreach pin [get_pins -quiet $instance/${interface}_*] {
    if {[get_property $pin direction] eq $direction} { lappend pins $pin }
  }
  return $pins
}

set table [open $out_dir/port_groups.txt w]
set period [get_property [get_clocks clk] period]
puts $table [format "%-8s %-8s %6s %10s %10s %10s" copy group pins setup_ps hold_ps need_ps]
foreach {instance level} $copies {
  foreach interface $interfaces {
    foreach direction {input output} {
      set group [format "%s_%s" $interface [expr {$direction eq "input" ? "in" : "out"}]]
      set pins [group_pins $instance $interface $direction]
      if {![llength $pins]} continue
      set setup ""
      set hold ""
      set need ""
      foreach pin $pins {
        set slack_setup [get_property $pin slack_max]
        set slack_hold  [get_property $pin slack_min]
        set arrival     ""
        foreach edge {rise fall} {
          set value [get_property $pin arrival_max_$edge]
          if {[timed $value] && ($arrival eq "" || $value > $arrival)} { set arrival $value }
        }
        if {[timed $slack_setup] && ($setup eq "" || $slack_setup < $setup)} { set setup $slack_setup }
        if {[timed $slack_hold] && ($hold eq "" || $slack_hold < $hold)} { set hold $slack_hold }
        if {![timed $slack_setup] || $arrival eq ""} continue
        if {$direction eq "input"} {
          set pin_need [expr {$arrival - $mean_arrival}]
        } else {
          set pin_need [expr {$period + $mean_arrival - ($arrival + $slack_setup)}]
        }
        if {$need eq "" || $pin_need > $need} { set need $pin_need }
      }
      set texts [lmap value [list $setup $hold $need] { expr {$value eq "" ? "untimed" : [format %.1f $value]} }]
      puts $table [format "%-8s %-8s %6d %10s %10s %10s" $instance $group [llength $pins] {*}$texts]
    }
  }
}
close $table

close $report

# Verdict
set setup [worst_slack -max]
set hold  [worst_slack -min]
set passed [expr {$setup >= 0 && $hold >= 0}]
puts [format "flat  %s %-5s  setup %.1f ps  hold %.1f ps  limit 0  %s" $corner $mode $setup $hold \
        [expr {$passed ? "PASS" : "FAIL"}]]
if {!$passed} { exit 1 }
