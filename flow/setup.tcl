# =============================================================================
# setup.tcl : libraries and threads for a stage
# =============================================================================

set level    $::env(LEVEL)
set out_dir  $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Slow corner only, memories and partition views last
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }

set platform_dir $::env(PLATFORM_DIR)

# Steps where the router's own commands do better
proc repair_settings {} {}
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }
