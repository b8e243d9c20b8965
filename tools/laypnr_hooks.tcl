# =============================================================================
# laypnr_hooks.tcl : laypnr's own commands for the layout stages
# =============================================================================

# Bounds the skew that the tree builder would otherwise spend on timing
proc clock_tree_options {} {
  return [list -max_skew $::clock_max_skew]
}

# No limit asks for crosstalk, and its cures buffered every wire over a
# partition at the top (31,000 buffers at global route)
proc repair_settings {} {
  set_signoff_parts -noise_cures 0
}

proc repair_on_routes {out_dir} {
  repair_routed_timing -setup_margin $::route_setup_margin -hold_margin $::route_hold_margin \
                       -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
                       -route_args [list -output_drc $out_dir/route_drc.rpt]
}

proc check_route_wiring {out_dir} {
  check_wiring > $out_dir/wiring.txt
}
