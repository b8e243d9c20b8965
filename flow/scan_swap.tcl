# =============================================================================
# scan_swap.tcl : swap DFFHQN flops for SDFH scan flops
# =============================================================================

# SDFH has only QN, like DFFHQN, so the functional netlist keeps its polarity
# and the chains invert from flop to flop. The two masters differ in pin
# count, so each flop is rebuilt under its own name rather than swapped.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $old_master -> drive flavour]} continue
  set scan_master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable_net
  incr swapped
}
puts "scan swap: $swapped flops"

# The rebuilt flops need their supply pins joined again
global_connect
