# =============================================================================
# synth.tcl : gatesyn synthesis of one level
# =============================================================================

lassign $argv top sdc out_dir
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Libraries, memories and partition views last
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef -library $lef }

# Cells barred
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers as written, for sign-off's register check and eqcheck
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
foreach box $::env(BLACKBOXES) { read_rtl -blackbox $box }
read_rtl -top $top {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the
# clock tree is taken to add nothing between a port and its register.
set_clock_latency 0 [all_clocks]

synthesize -stages $out_dir/stages

report_results                > $out_dir/results.txt
report_cell_usage -flat       > $out_dir/cells.txt
report_checks -path_count 20  > $out_dir/paths.txt
write_netlist $out_dir/$top.v
