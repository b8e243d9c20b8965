# =============================================================================
# handoff_missing_view.sed : manifest naming a Liberty view not delivered
# =============================================================================
s|"path": "pmc_xlate/pmc_xlate_ff.lib"|"path": "pmc_xlate/pmc_xlate_ff_corner.lib"|
