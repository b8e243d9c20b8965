# =============================================================================
# eqcheck.mk : eqcheck of a placed netlist against the RTL
# =============================================================================

# eqcheck refuses paths through a link and inputs in its working folder, so it
# runs in the real build folder with its inputs one folder below.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

WORK      := $(realpath build)/$(LEVEL)/eqcheck
WALL_S    ?= 900
THREADS   ?= 8
CELL_LIBS := $(filter-out %.gz,$(SLOW_LIBS)) $(patsubst %.gz,$(WORK)/in/%,$(notdir $(filter %.gz,$(SLOW_LIBS))))

comma := ,
empty :=
space := $(empty) $(empty)
LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(CELL_LIBS) $(MACRO_LIBS))))

all:
	@echo eqcheck of build/$(LEVEL)/place/$(LEVEL).v
	rm -rf $(WORK) && mkdir -p $(WORK)/in
	for lib in $(filter %.gz,$(SLOW_LIBS)); do zcat $$lib > $(WORK)/in/$$(basename $$lib .gz); done
	gatesyn ref --top $(LEVEL) --lib "$(CELL_LIBS) $(MACRO_LIBS)" --remove-port scan_out \
	  -o $(WORK)/in/reference.v $(RTL_FILES) > $(WORK)/ref.log 2>&1
	python3 tools/remove_port.py scan_out build/$(LEVEL)/place/$(LEVEL).v $(WORK)/in/netlist.v
	sed -e 's|@TOP@|$(LEVEL)|g' -e 's|@WALL@|$(WALL_S)|' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@LIBS@|$(LIB_LIST)|" \
	    -e 's|@HINTS@|$(realpath build)/$(LEVEL)/synth/stages|' \
	    tools/eqcheck_job.yaml > $(WORK)/job.yaml
	cd $(WORK) && eqcheck --config job.yaml 2>&1 | tee eqcheck.log
