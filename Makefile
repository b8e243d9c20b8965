# =============================================================================
# Makefile : Buchite-PMC implementation flow
# =============================================================================

# Stages run again when the content of their inputs changes. Each stage leaves
# a stamp named by a hash of its inputs and of the stamp it starts from, so
# file dates play no part.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/asap7.mk
include tools/tools.mk
include tools/checks.mk

LEVELS     := pmc_bank pmc_xlate pmc_top
PARTITIONS := pmc_bank pmc_xlate

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
RTL_COMMON    := rtl/pmc_pkg.sv rtl/pmc_clock_gate.sv rtl/pmc_sync.sv rtl/pmc_reset_sync.sv
RTL_pmc_bank  ?= $(sort $(wildcard rtl/pmc_bank*.sv)) rtl/pmc_sram_256x128.sv rtl/pmc_sram_64x28.sv
RTL_pmc_xlate ?= $(sort $(wildcard rtl/pmc_xlate*.sv)) rtl/pmc_sram_256x64.sv
RTL_pmc_top   ?= $(sort $(wildcard rtl/pmc_top*.sv)) rtl/pmc_bank.sv rtl/pmc_xlate.sv

BLACKBOXES_pmc_top := pmc_bank pmc_xlate

GRID_pmc_bank  := partition
GRID_pmc_xlate := partition
GRID_pmc_top   := top

SDC_COMMON := constraints/common.sdc
sdc_files   = constraints/$(1).func.sdc constraints/$(1).shift.sdc $(wildcard constraints/$(1).*.sdc) $(SDC_COMMON)

FLOW_COMMON := flow/asap7.mk flow/setup.tcl tools/tools.mk

# ---------------------------------------------------------------------------
# Content keys
# ---------------------------------------------------------------------------
hash_files = $(shell sha1sum $(sort $(1)) /dev/null 2>/dev/null | sha1sum | cut -c1-12)
hash_text  = $(shell echo '$(1)' | sha1sum | cut -c1-12)
chain_key  = $(call hash_text,$(1) $(call hash_files,$(2)))

stamp = build/$(1)/$(2)/.key-$(KEY_$(2)_$(1))

# ---------------------------------------------------------------------------
# Stage environment
# ---------------------------------------------------------------------------
stage_env = LEVEL=$(1) OUT_DIR=build/$(1)/$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
            SLOW_LIBS="$(SLOW_LIBS)" TYP_LIBS="$(TYP_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
            TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
            MACRO_LEFS="$(call macro_lefs,$(1)) $(PARTITION_LEFS_$(1))" \
            MACRO_LIBS="$(call macro_libs,$(1)) $(PARTITION_LIBS_$(1))" \
            FAST_MACRO_LIBS="$(call macro_libs,$(1)) $(PARTITION_FAST_LIBS_$(1))" \
            DONT_USE_CELLS="$(DONT_USE_CELLS)"

PARTITION_LEFS_pmc_top := $(foreach p,$(PARTITIONS),build/$(p)/abstract/$(p).lef)
PARTITION_LIBS_pmc_top := $(foreach p,$(PARTITIONS),build/$(p)/abstract/$(p)_ss.lib)
PARTITION_FAST_LIBS_pmc_top := $(foreach p,$(PARTITIONS),build/$(p)/abstract/$(p)_ff.lib)
PARTITION_GDS_pmc_top  := $(foreach p,$(PARTITIONS),build/$(p)/final/$(p).gds)

# Cell layouts for the GDS merge
CELL_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# Pictures: size in pixels and the metals whose supply straps are drawn. The
# top's M9 covers 60% of the die and would hide the rest, so it is left out.
PICTURE_WIDTH_pmc_bank   := 360
PICTURE_HEIGHT_pmc_bank  := 800
PICTURE_POWER_pmc_bank   := 50
PICTURE_WIDTH_pmc_xlate  := 400
PICTURE_HEIGHT_pmc_xlate := 800
PICTURE_POWER_pmc_xlate  := 50
PICTURE_WIDTH_pmc_top    := 960
PICTURE_HEIGHT_pmc_top   := 480
PICTURE_POWER_pmc_top    := 70 80
PICTURE_LEFS             := $(foreach level,$(LEVELS),$(call macro_lefs,$(level)))

# ---------------------------------------------------------------------------
# Open items of the own checks
# ---------------------------------------------------------------------------
# An own check that fails while signoff/pending lists it, as a row
# checks:TARGET, is open: it prints the row and stops nothing. A listed check
# that passes fails, so that its row is removed.
OWN_PENDING ?= signoff/pending
own_listed = row=$$(grep -m1 '^checks:$(1)[[:space:]]' $(OWN_PENDING) 2>/dev/null); \
  if ( $(2) ); then \
    if [ -n "$$row" ]; then echo "$(1) passes, but $(OWN_PENDING) lists it: remove the row"; exit 1; fi; \
  else \
    if [ -z "$$row" ]; then exit 1; fi; echo "OPEN  $$row"; \
  fi

# ---------------------------------------------------------------------------
# Stages of one level
# ---------------------------------------------------------------------------
define level_rules

KEY_synth_$(1) := $$(call chain_key,$(foreach p,$(BLACKBOXES_$(1)),$$(KEY_abstract_$(p))),\
                    $$(RTL_COMMON) $$(RTL_$(1)) $$(call sdc_files,$(1)) tools/synth.tcl $$(FLOW_COMMON))
KEY_floorplan_$(1) := $$(call chain_key,$$(KEY_synth_$(1)),\
                    flow/floorplan.tcl flow/$(1).tcl flow/$(1).macros.tcl flow/$(1).pins.tcl \
                    flow/pdn_$(GRID_$(1)).tcl flow/scan_swap.tcl $$(FLOW_COMMON))
KEY_place_$(1) := $$(call chain_key,$$(KEY_floorplan_$(1)),flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl $$(FLOW_COMMON))
POST_PLACE := flow/corners.tcl flow/report.tcl flow/$(1).tcl $$(PNR_HOOKS) $$(call sdc_files,$(1)) $$(FLOW_COMMON)
KEY_cts_$(1) := $$(call chain_key,$$(KEY_place_$(1)),flow/cts.tcl $$(POST_PLACE))
KEY_groute_$(1) := $$(call chain_key,$$(KEY_cts_$(1)),flow/groute.tcl $$(POST_PLACE))
KEY_route_$(1) := $$(call chain_key,$$(KEY_groute_$(1)),flow/route.tcl $$(POST_PLACE))
KEY_eco_$(1) := $$(call chain_key,$$(KEY_route_$(1)),flow/eco.tcl $$(POST_PLACE))
KEY_final_$(1) := $$(call chain_key,$$(KEY_eco_$(1)),flow/final.tcl flow/merge_gds.py $$(POST_PLACE))
KEY_abstract_$(1) := $$(call chain_key,$$(KEY_final_$(1)),flow/abstract.tcl flow/abstract_pin_access.py $$(call sdc_files,$(1)) $$(FLOW_COMMON))

$$(call stamp,$(1),synth): | $(foreach p,$(BLACKBOXES_$(1)),$$(call stamp,$(p),abstract))
	rm -rf build/$(1)/synth && mkdir -p build/$(1)/synth
	$$(call stage_env,$(1),synth) BLACKBOXES="$(BLACKBOXES_$(1))" RTL_FILES="$$(RTL_COMMON) $$(RTL_$(1))" \
	  $$(RUN_SYNTH) $(1) constraints/$(1).func.sdc build/$(1)/synth 2>&1 | tee build/$(1)/synth/synth.log
	python3 scripts/cell_count.py build/$(1)/synth/$(1).v > build/$(1)/synth/cell_count.txt
	touch $$@

$$(call stamp,$(1),floorplan): | $$(call stamp,$(1),synth)
	rm -rf build/$(1)/floorplan && mkdir -p build/$(1)/floorplan
	$$(call stage_env,$(1),floorplan) NETLIST=build/$(1)/synth/$(1).v SDC=constraints/$(1).func.sdc \
	  $$(RUN_PNR) flow/floorplan.tcl 2>&1 | tee build/$(1)/floorplan/floorplan.log
	touch $$@

$$(call stamp,$(1),place): | $$(call stamp,$(1),floorplan)
	rm -rf build/$(1)/place && mkdir -p build/$(1)/place
	$$(call stage_env,$(1),place) DB=build/$(1)/floorplan/$(1).odb SDC=constraints/$(1).func.sdc \
	  $$(RUN_PNR) flow/place.tcl 2>&1 | tee build/$(1)/place/place.log
	touch $$@

$$(call stamp,$(1),cts): | $$(call stamp,$(1),place)
	rm -rf build/$(1)/cts && mkdir -p build/$(1)/cts
	$$(call stage_env,$(1),cts) DB=build/$(1)/place/$(1).odb SDC=constraints/$(1).func.sdc \
	  $$(RUN_PNR) flow/cts.tcl 2>&1 | tee build/$(1)/cts/cts.log
	touch $$@

$$(call stamp,$(1),groute): | $$(call stamp,$(1),cts)
	rm -rf build/$(1)/groute && mkdir -p build/$(1)/groute
	$$(call stage_env,$(1),groute) DB=build/$(1)/cts/$(1).odb SDC=constraints/$(1).func.sdc \
	  $$(RUN_PNR) flow/groute.tcl 2>&1 | tee build/$(1)/groute/groute.log
	touch $$@

$$(call stamp,$(1),route): | $$(call stamp,$(1),groute)
	rm -rf build/$(1)/route && mkdir -p build/$(1)/route
	$$(call stage_env,$(1),route) DB=build/$(1)/groute/$(1).odb SDC=constraints/$(1).func.sdc \
	  $$(RUN_PNR) flow/route.tcl 2>&1 | tee build/$(1)/route/route.log
	touch $$@

# Threshold swaps for the last setup misses, on the routed database
$$(call stamp,$(1),eco): | $$(call stamp,$(1),route)
	rm -rf build/$(1)/eco && mkdir -p build/$(1)/eco
	$$(call stage_env,$(1),eco) DB=build/$(1)/route/$(1).odb SDC=constraints/$(1).func.sdc \
	  $$(RUN_PNR) flow/eco.tcl 2>&1 | tee build/$(1)/eco/eco.log
	touch $$@

$$(call stamp,$(1),final): | $$(call stamp,$(1),eco)
	rm -rf build/$(1)/final && mkdir -p build/$(1)/final
	$$(call stage_env,$(1),final) DB=build/$(1)/eco/$(1).odb SDC=constraints/$(1).func.sdc \
	  $$(RUN_PNR) flow/final.tcl 2>&1 | tee build/$(1)/final/final.log
	klayout -zz -r flow/merge_gds.py -rd top=$(1) -rd def_file=build/$(1)/final/$(1).def \
	  -rd lyt=$$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$$(TECH_LEF) $$(CELL_LEFS) $$(call macro_lefs,$(1)) $$(PARTITION_LEFS_$(1))" \
	  -rd cells="$$(CELL_GDS) $$(PARTITION_GDS_$(1))" -rd blackboxes='fakeram.*' \
	  -rd gds=build/$(1)/final/$(1).gds 2>&1 | tee build/$(1)/final/merge_gds.log
	touch $$@

# Views from the final layout, one corner a session. Their constraints leave
# out the drivers and the case analysis on scan_en, so that the scan paths
# keep their arcs for the top's shift mode.
$$(call stamp,$(1),abstract): | $$(call stamp,$(1),final)
	rm -rf build/$(1)/abstract && mkdir -p build/$(1)/abstract
	grep -v -e 'drivers.sdc' -e 'set_case_analysis' constraints/$(1).func.sdc > build/$(1)/abstract/$(1).views.sdc
	for corner in ss tt ff; do \
	  $$(call stage_env,$(1),abstract) CORNER=$$$$corner DB=build/$(1)/final/$(1).odb \
	    SPEF=build/$(1)/final/$(1).spef SDC=build/$(1)/abstract/$(1).views.sdc $$(RUN_PNR) flow/abstract.tcl \
	    2>&1 | tee build/$(1)/abstract/abstract_$$$$corner.log || exit 1; \
	done
	python3 flow/abstract_pin_access.py build/$(1)/abstract/$(1).lef
	touch $$@

synth-$(1):     $$(call stamp,$(1),synth)
floorplan-$(1): $$(call stamp,$(1),floorplan)
place-$(1):     $$(call stamp,$(1),place)
cts-$(1):       $$(call stamp,$(1),cts)
groute-$(1):    $$(call stamp,$(1),groute)
route-$(1):     $$(call stamp,$(1),route)
eco-$(1):       $$(call stamp,$(1),eco)
final-$(1):     $$(call stamp,$(1),final)
abstract-$(1):  $$(call stamp,$(1),abstract)

# Picture of the final GDS: partitions, memories, cell placement and straps
picture-$(1): $$(call stamp,$(1),final)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd gds=build/$(1)/final/$(1).gds \
	  -rd lefs="$$(PICTURE_LEFS)" -rd power_layers="$$(PICTURE_POWER_$(1))" \
	  -rd png=build/$(1)/final/$(1).png -rd width=$(PICTURE_WIDTH_$(1)) -rd height=$(PICTURE_HEIGHT_$(1)) \
	  > build/$(1)/final/picture.log 2>&1

check-floorplan-$(1): $$(call stamp,$(1),place)
	@$$(call own_listed,check-floorplan-$(1),$$(call stage_env,$(1),check) DB=build/$(1)/place/$(1).odb \
	  $$(RUN_PNR) scripts/check_floorplan.tcl)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) groute-$(1) route-$(1) eco-$(1) final-$(1) abstract-$(1) \
        check-floorplan-$(1) picture-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ---------------------------------------------------------------------------
# Equivalence of the bank's placed netlist
# ---------------------------------------------------------------------------
equiv-pmc_bank: $(call stamp,pmc_bank,place)
	$(RUN_EQUIV) LEVEL=pmc_bank RTL_FILES="$(RTL_COMMON) $(RTL_pmc_bank)" \
	  SLOW_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(call macro_libs,pmc_bank)"

# ---------------------------------------------------------------------------
# Flat timing across both levels, one corner and mode a session
# ---------------------------------------------------------------------------
FLAT_DIR        := build/flat
FLAT_MACRO_LIBS := $(call macro_libs,pmc_bank) $(call macro_libs,pmc_xlate)
FLAT_INPUTS     := $(foreach level,$(LEVELS),$(call stamp,$(level),final))

flat-timing: $(FLAT_INPUTS)
	status=0; \
	for run in "ss func" "ff func" "ss shift" "ff shift"; do \
	  set -- $$run; libs="$(SLOW_LIBS)"; [ $$1 = ff ] && libs="$(FAST_LIBS)"; \
	  mkdir -p $(FLAT_DIR) && CORNER=$$1 MODE=$$2 LIBS="$$libs" MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
	    OUT_DIR=$(FLAT_DIR)/$$1_$$2 $(RUN_PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/$$1_$$2.log 2>&1 || status=1; \
	  grep -E '^flat ' $(FLAT_DIR)/$$1_$$2.log || { tail -5 $(FLAT_DIR)/$$1_$$2.log; status=1; }; \
	done; \
	exit $$status

# Port budgets from flat timing, as the Buchite-PMC Partition Budgets
# (section 1.4) set them: each partition alone against the first budget of
# 659 ps on every group, and the worst copy's slack in the last flat timing at
# SS. It prints the budgets; the partitions' port constraints take them by
# hand.
REBUDGET_DIR := build/rebudget

rebudget: $(FLAT_INPUTS)
	@test -s $(FLAT_DIR)/ss_func/port_groups.txt || { echo "rebudget: run make flat-timing first"; exit 1; }
	@mkdir -p $(REBUDGET_DIR)
	@for level in $(PARTITIONS); do \
	  sed -E 's/^(set [a-z_]+_max +)[0-9]+$$/\1659/' constraints/$$level.ports.sdc > $(REBUDGET_DIR)/$$level.ports.sdc; \
	  sed 's|constraints/'$$level'.ports.sdc|$(REBUDGET_DIR)/'$$level'.ports.sdc|' constraints/$$level.func.sdc \
	    > $(REBUDGET_DIR)/$$level.func.sdc; \
	  grep -q '$(REBUDGET_DIR)/'$$level'.ports.sdc' $(REBUDGET_DIR)/$$level.func.sdc || { echo "rebudget: $$level: no ports constraints"; exit 1; }; \
	  LEVEL=$$level OUT_DIR=$(REBUDGET_DIR) LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(call macro_libs,pmc_bank) $(call macro_libs,pmc_xlate)" \
	    SDC=$(REBUDGET_DIR)/$$level.func.sdc $(RUN_PNR) scripts/port_slack.tcl > $(REBUDGET_DIR)/$$level.log 2>&1 || \
	    { tail -5 $(REBUDGET_DIR)/$$level.log; exit 1; }; \
	  cat $(REBUDGET_DIR)/$${level}_port_slack.txt; \
	done
	python3 scripts/rebudget.py $(FLAT_DIR)/ss_func/port_groups.txt \
	  $(foreach level,$(PARTITIONS),--alone $(level)=$(REBUDGET_DIR)/$(level)_port_slack.txt)

# A known bad input, which the flat timing must fail
flat-timing-bad-case: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@CORNER=ss MODE=func LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(FLAT_MACRO_LIBS)" OUT_DIR=$(FLAT_DIR)/bad_case \
	  FLAT_SDC=tests/cases/flat_tight_uncertainty.sdc $(RUN_PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/bad_case.log 2>&1; \
	  status=$$?; grep -E '^flat ' $(FLAT_DIR)/bad_case.log; \
	  if [ $$status -eq 0 ]; then echo "bad case passed the flat timing"; exit 1; fi; \
	  if ! grep -qE '^flat .*FAIL' $(FLAT_DIR)/bad_case.log; then echo "bad case failed without the verdict line"; exit 1; fi; \
	  echo "bad case rejected as expected"

# ---------------------------------------------------------------------------
# Views of the whole block for the chip
# ---------------------------------------------------------------------------
# The block's LEF and one Liberty view a corner, from its final layout, timed
# through the partitions' views of the same corner.
KEY_views_pmc_top := $(call chain_key,$(KEY_final_pmc_top),flow/abstract.tcl flow/abstract_pin_access.py \
                       flow/block_pin_access.py $(call sdc_files,pmc_top) $(FLOW_COMMON))

$(call stamp,pmc_top,views): | $(call stamp,pmc_top,final)
	rm -rf build/pmc_top/views && mkdir -p build/pmc_top/views
	grep -v -e 'drivers.sdc' -e 'set_case_analysis' constraints/pmc_top.func.sdc > build/pmc_top/views/pmc_top.views.sdc
	for corner in ss tt ff; do \
	  $(call stage_env,pmc_top,views) CORNER=$$corner \
	    MACRO_LIBS="$(call macro_libs,pmc_top) $(foreach p,$(PARTITIONS),build/$(p)/abstract/$(p)_$$corner.lib)" \
	    DB=build/pmc_top/final/pmc_top.odb SPEF=build/pmc_top/final/pmc_top.spef \
	    SDC=build/pmc_top/views/pmc_top.views.sdc $(RUN_PNR) flow/abstract.tcl \
	    2>&1 | tee build/pmc_top/views/views_$$corner.log || exit 1; \
	done
	python3 flow/block_pin_access.py build/pmc_top/views/pmc_top.lef
	touch $@

views-pmc_top: $(call stamp,pmc_top,views)

# Delay from rst_n to the port valids and readies that it gates, at SS
report-reset-outputs: $(call stamp,pmc_top,final)
	@mkdir -p $(CHECK_DIR)
	@$(call stage_env,pmc_top,check) $(RUN_PNR) scripts/report_reset_outputs.tcl \
	  > $(CHECK_DIR)/reset_outputs.txt 2>&1
	@grep -E '^(cl|pm)[0-9a-z_]* \(output\)|input external delay|data arrival' $(CHECK_DIR)/reset_outputs.txt

.PHONY: views-pmc_top report-reset-outputs

# ---------------------------------------------------------------------------
# Sign-off of every level from this checkout, then the own checks
# ---------------------------------------------------------------------------
# One whole sign-off runs at a time, in the order bank, translator, top. A
# partition's run starts once its own views are built, so that it goes on
# beside the next level's flow. A level that fails does not stop the others,
# and the target fails at the end. SIGNOFF_JOBS_<level> sets one level's jobs.
SIGNOFF_LEVEL_JOBS ?= 4
SIGNOFF_ARGS       ?=
SIGNOFF_FAILED     := build/signoff/failed.txt

$(addprefix signoff-,$(LEVELS)): signoff-%:
	signoff run signoff/$*.toml -j $(or $(SIGNOFF_JOBS_$*),$(SIGNOFF_LEVEL_JOBS)) $(SIGNOFF_ARGS) --out build/signoff/$*

# Steps of make signoff. They are not phony, so that each finds its recipe in
# the pattern rule below, and they leave no file, so that each always runs.
signoff-step-pmc_bank:  $(call stamp,pmc_bank,abstract)
signoff-step-pmc_xlate: $(call stamp,pmc_xlate,abstract) | signoff-step-pmc_bank
signoff-step-pmc_top:   $(call stamp,pmc_top,final) $(call stamp,pmc_top,views) | signoff-step-pmc_xlate
signoff-step-%:
	@mkdir -p build/signoff
	$(MAKE) signoff-$* || echo "signoff-$* failed" >> $(SIGNOFF_FAILED)

signoff:
	@mkdir -p build/signoff && rm -f $(SIGNOFF_FAILED)
	$(MAKE) signoff-step-pmc_top
	status=0; \
	for target in flat-timing checks check-floorplan-pmc_top; do \
	  $(MAKE) $$target || { echo "$$target failed"; status=1; }; \
	done; \
	if [ -s $(SIGNOFF_FAILED) ]; then cat $(SIGNOFF_FAILED); status=1; fi; \
	exit $$status

# ---------------------------------------------------------------------------
# Hand-off views from the final databases
# ---------------------------------------------------------------------------
HANDOFF_DIR    := build/handoff
HANDOFF_STAMPS := $(foreach level,$(LEVELS),$(call stamp,$(level),final)) \
                  $(foreach level,$(PARTITIONS),$(call stamp,$(level),abstract)) \
                  $(call stamp,pmc_top,views)
HANDOFF_MACROS := $(foreach level,$(PARTITIONS),$(call macro_lefs,$(level)) $(call macro_libs,$(level)))

# The stamps, sign-off reports and flat timing are looked for, not made, so
# that a missing or outdated stage stops the hand-off instead of running the
# flow again.
handoff:
	python3 scripts/handoff.py --out $(HANDOFF_DIR) $(addprefix --stamp ,$(HANDOFF_STAMPS)) \
	  $(addprefix --macro ,$(HANDOFF_MACROS))

check-handoff:
	@python3 scripts/check_handoff.py $(HANDOFF_DIR)/MANIFEST.json

# A manifest that names a view missing from the folder
check-handoff-bad-case:
	@mkdir -p $(CHECK_DIR)/handoff_bad
	@sed -f tests/cases/handoff_missing_view.sed $(HANDOFF_DIR)/MANIFEST.json > $(CHECK_DIR)/handoff_bad/MANIFEST.json
	@! cmp -s $(HANDOFF_DIR)/MANIFEST.json $(CHECK_DIR)/handoff_bad/MANIFEST.json || \
	  { echo "bad case: the edit matched nothing"; exit 1; }
	@$(call expect_failure,python3 scripts/check_handoff.py $(CHECK_DIR)/handoff_bad/MANIFEST.json --root $(HANDOFF_DIR),\
	  $(CHECK_DIR)/handoff_bad/check.log,^handoff  pmc_xlate +liberty_ff +pmc_xlate/pmc_xlate_ff_corner.lib  missing file  FAIL)

.PHONY: handoff check-handoff check-handoff-bad-case

# ---------------------------------------------------------------------------
# Continuous integration: the bank through placement and its checks
# ---------------------------------------------------------------------------
ci-flow: place-pmc_bank check-floorplan-pmc_bank

# A known bad floorplan, which the floorplan check must reject
check-floorplan-bad-case: $(call stamp,pmc_bank,place)
	@$(call stage_env,pmc_bank,check_bad) DB=build/pmc_bank/place/pmc_bank.odb \
	  CHECK_CASE=tests/cases/bad_floorplan.tcl $(RUN_PNR) scripts/check_floorplan.tcl; \
	  status=$$?; if [ $$status -eq 0 ]; then echo "bad case passed the floorplan check"; exit 1; fi; \
	  echo "bad case rejected as expected"

model:
	$(MAKE) -C model model

# ---------------------------------------------------------------------------
# Checks run on every landing
# ---------------------------------------------------------------------------
SIGNOFF_JOBS    ?= 4
CI_THREADS      ?= 4
CI_DIR          := build/ci
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_DIR)/function/$*

# The top with both partitions as black boxes and without their views, so
# that CI never waits for a routed partition. Sign-off does not read it.
CI_TOP_SYNTH := $(CI_DIR)/pmc_top/synth

ci-synth-pmc_top:
	rm -rf $(CI_TOP_SYNTH) && mkdir -p $(CI_TOP_SYNTH)
	LEVEL=pmc_top OUT_DIR=$(CI_TOP_SYNTH) SLOW_LIBS="$(SLOW_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	  MACRO_LEFS= MACRO_LIBS= DONT_USE_CELLS="$(DONT_USE_CELLS)" BLACKBOXES="$(BLACKBOXES_pmc_top)" \
	  RTL_FILES="$(RTL_COMMON) $(RTL_pmc_top)" \
	  $(RUN_SYNTH) pmc_top constraints/pmc_top.func.sdc $(CI_TOP_SYNTH) 2>&1 | tee $(CI_TOP_SYNTH)/synth.log

# Early runs, the bank on its placed DEF and the others on their netlists
EARLY_INPUT_pmc_bank  := build/pmc_bank/place/pmc_bank.def
EARLY_INPUT_pmc_xlate := build/pmc_xlate/synth/pmc_xlate.v
EARLY_INPUT_pmc_top   := $(CI_TOP_SYNTH)/pmc_top.v

early-pmc_bank:  place-pmc_bank
early-pmc_xlate: synth-pmc_xlate
early-pmc_top:   ci-synth-pmc_top

early-pmc_bank early-pmc_xlate early-pmc_top: early-%:
	signoff run signoff/$*.toml --early $(EARLY_INPUT_$*) -j $(SIGNOFF_JOBS) --out $(CI_DIR)/early/$*

# Layout and early checks, one at a time beside the function runs
ci-layout:
	$(MAKE) -j 1 ci-flow equiv-pmc_bank check-floorplan-bad-case place-pmc_xlate check-floorplan-pmc_xlate \
	  early-pmc_bank early-pmc_xlate early-pmc_top check-cases check-cases-bad-cases

test:
	$(MAKE) -j 4 --output-sync=target THREADS=$(CI_THREADS) \
	  function-pmc_bank function-pmc_xlate function-pmc_top ci-layout

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level))

.PHONY: equiv-pmc_bank ci-flow check-floorplan-bad-case model clean test flat-timing flat-timing-bad-case rebudget signoff \
        $(addprefix signoff-,$(LEVELS)) ci-synth-pmc_top ci-layout early-pmc_bank early-pmc_xlate early-pmc_top
