# =============================================================================
# corners.tcl : slow and fast libraries for the stages after placement
# =============================================================================

set level    $::env(LEVEL)
set out_dir  $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }

# Setup is repaired at SS and hold at FF in the same session. The memories
# have one view, which serves both corners.
define_corners ss ff
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner ss $lib }
foreach lib [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] { read_liberty -corner ff $lib }

set platform_dir $::env(PLATFORM_DIR)

# Hold repair may use the delay cells, which the list of barred cells takes
# out with the other xp67 sizes. One delay cell stands for three or four
# buffers on the port inputs. Setup repair must not, since it took one as a
# 170 ps buffer on a memory's data input.
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]

# The func SDC holds scan_en at 0, and a constant net has no slew, so repair
# never sees the scan-enable tree: at the top, a setup repair buffer drove 16
# scan pins across 150 um and left 0.48 ns at SS against 0.32. Its tree is
# repaired with the enable free, after each timing repair.
proc repair_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}

# Steps where the router's own commands do better. The router's include names
# a file of hooks that redefines these.
proc clock_tree_options {} { return {} }
proc repair_settings {} {}
proc repair_on_routes {out_dir} {}

# Where a level sets port_hold_margin and names its ports in port_hold_ports,
# hold repair sees those inputs that much earlier than their constraints say,
# and the constraints' minimum delay is put back after it.
proc port_hold_begin {} {
  if {![info exists ::port_hold_margin]} return
  set ports [port_hold_ports]
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::port_hold_margin}] $ports
  puts "hold repair sees [llength $ports] input ports $::port_hold_margin ps early"
}
proc port_hold_end {} {
  if {![info exists ::port_hold_margin]} return
  set_input_delay {*}[at_mean_arrival clk] -min $::port_hold_min [port_hold_ports]
}
proc check_route_wiring {out_dir} {}
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }
