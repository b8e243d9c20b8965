# =============================================================================
# flat_tight_uncertainty.sdc : bad case for the flat timing check
# =============================================================================

# The functional constraints with 400 ps of setup uncertainty, which no path
# of the design can meet
source constraints/pmc_top.func.sdc
set_clock_uncertainty -setup 400 [get_clocks clk]
