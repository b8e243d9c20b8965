# =============================================================================
# abstract.tcl : partition LEF and one corner's timing view
# =============================================================================

# One corner a session, because with several loaded every view gets the slow
# corner's clock-to-output and hides hold at the top.
set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set corner  $::env(CORNER)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
set libs [dict get [dict create ss $::env(SLOW_LIBS) tt $::env(TYP_LIBS) ff $::env(FAST_LIBS)] $corner]
foreach lib [concat $libs $::env(MACRO_LIBS)] { read_liberty $lib }

# The views carry the routed tree, so the port budgets count from its mean
# arrival.
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

if {$corner eq "ss"} { write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef }
write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib
