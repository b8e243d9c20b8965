# =============================================================================
# tools.mk : command lines of the team tools
# =============================================================================

# Tool versions in use are listed in tools/README.rst.
THREADS ?= 8

# Synthesis
RUN_SYNTH = THREADS=$(THREADS) gatesyn tools/synth.tcl

# Place and route, one stage script a call, with hooks for the router's own
# commands
PNR_HOOKS := tools/laypnr_hooks.tcl
RUN_PNR   = THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) laypnr -exit

# Equivalence, a job per level
RUN_EQUIV = $(MAKE) -f tools/eqcheck.mk
