# =============================================================================
# port_slack.tcl : worst port slack of a partition alone, by group
# =============================================================================

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_verilog build/$level/final/$level.v
link_design $level
read_spef build/$level/final/$level.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

set table [open $out_dir/${level}_port_slack.txt w]
puts $table [format "%-8s %6s %10s" group ports setup_ps]
foreach interface {req rsp mem ctl sts res} {
  foreach direction {input output} {
    set ports [lmap port [get_ports -quiet ${interface}_*] {
      expr {[get_property $port direction] eq $direction ? $port : [continue]}
    }]
    if {![llength $ports]} continue
    set worst ""
    foreach port $ports {
      set slack [get_property $port slack_max]
      if {[timed $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    set group [format "%s_%s" $interface [expr {$direction eq "input" ? "in" : "out"}]]
    puts $table [format "%-8s %6d %10s" $group [llength $ports] [expr {$worst eq "" ? "untimed" : [format %.1f $worst]}]]
  }
}
close $table
