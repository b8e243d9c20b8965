# =============================================================================
# final.tcl : fill, extraction, timing and the final views
# =============================================================================

source flow/corners.tcl
source flow/$level.tcl
source flow/report.tcl

read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Extraction and timing
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$level.spef
read_spef -corner ss $out_dir/$level.spef
read_spef -corner ff $out_dir/$level.spef
stage_report $out_dir

drt::check_drc -output_file $out_dir/drc.txt
check_antennas -report_file $out_dir/antenna.txt

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
write_db      $out_dir/$level.odb
write_def     $out_dir/$level.def
write_verilog $out_dir/$level.v
