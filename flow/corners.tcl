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

# Hold repair buffers a path at its first driver whose net may change. Where a
# level names input ports in hold_kept_ports, the nets from those pins to their
# input buffers stay as they are during hold repair, so that the buffers go
# past the input buffer, on the loads whose checks need them, and the other
# loads of the port keep the short path.
#
# A buffer tree that setup repair grew from such a port can still carry the
# registers' branch and the other loads' branch through one buffer, which the
# hold buffers would then follow. Before the first hold repair, the registers
# that the port reaches through buffers and an even number of inverters are
# therefore moved onto a buffer of their own on the port's net.
proc keep_port_nets {keep} {
  if {![info exists ::hold_kept_ports]} return
  set nets [get_nets $::hold_kept_ports]
  if {$keep} {
    foreach port $::hold_kept_ports { split_port_registers $port }
    set_dont_touch $nets
  } else {
    unset_dont_touch $nets
  }
}

proc port_register_pins {net odd} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master] || [regexp {^INV} $master]} {
      set flip [expr {[regexp {^INV} $master] ? !$odd : $odd}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pins {*}[port_register_pins [$out getNet] $flip]
        }
      }
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      if {$odd} { error "[$inst getName]/[[$iterm getMTerm] getName] sees its port inverted" }
      lappend pins $iterm
    }
  }
  return $pins
}

proc split_port_registers {port} {
  set block [ord::get_db_block]
  set name  ${port}_registers
  foreach inst [$block getInsts] {
    if {[string match ${name}* [$inst getName]]} return
  }
  set net  [[$block findBTerm $port] getNet]
  set pins [port_register_pins $net 0]
  if {$pins eq ""} { error "port $port reaches no register" }
  set dbu [$block getDbUnitsPerMicron]
  set x 0.0; set y 0.0; set loads {}
  foreach iterm $pins {
    set loc [[$iterm getInst] getLocation]
    set x [expr {$x + [lindex $loc 0]}]
    set y [expr {$y + [lindex $loc 1]}]
    set name_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
    lappend loads [get_pins $name_pin]
  }
  set n [llength $pins]
  insert_buffer -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_R -buffer_name $name -net_name $name \
    -location [list [expr {$x / $n / $dbu}] [expr {$y / $n / $dbu}]]
  puts "port $port: $n register pins moved onto a buffer of their own"
}

# Where a level sets port_hold_margin and names its ports in port_hold_ports,
# hold repair sees those inputs that much earlier than their constraints say,
# and the constraints' minimum delay is put back after it.
proc port_hold_begin {} {
  keep_port_nets 1
  if {![info exists ::port_hold_margin]} return
  set ports [port_hold_ports]
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::port_hold_margin}] $ports
  puts "hold repair sees [llength $ports] input ports $::port_hold_margin ps early"
}
proc port_hold_end {} {
  keep_port_nets 0
  if {![info exists ::port_hold_margin]} return
  set_input_delay {*}[at_mean_arrival clk] -min $::port_hold_min [port_hold_ports]
}
proc check_route_wiring {out_dir} {}
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }
