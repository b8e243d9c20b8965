# =============================================================================
# checks.mk : project checks beside sign-off
# =============================================================================

CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

CHECK_THREADS    ?= 4
CHECK_DIR        := build/checks
CHECK_LEVELS     := pmc_bank pmc_xlate pmc_top
CHECK_PARTITIONS := pmc_bank pmc_xlate

CHECK_PNR      = THREADS=$(CHECK_THREADS) laypnr -exit
CHECK_SIM      = poppy sim --threads $(CHECK_THREADS)
CHECK_SIM_GATE = $(CHECK_SIM) -nospecify

# Run a check into its log and print its result lines, or the log's tail
# when it printed none.
run_check = $(1) > $(2) 2>&1; status=$$?; \
  grep -E '$(3)' $(2) || tail -5 $(2); exit $$status

# A bad case must fail, and with the line named, not for another reason.
expect_failure = $(1) > $(2) 2>&1; status=$$?; \
  grep -E '$(3)' $(2) | head -20; \
  if [ $$status -eq 0 ]; then echo "bad case passed the check"; exit 1; fi; \
  if ! grep -qE '$(3)' $(2); then echo "bad case failed without the expected line"; tail -5 $(2); exit 1; fi; \
  echo "bad case rejected as expected"

# ---------------------------------------------------------------------------
# Four-state simulation after reset
# ---------------------------------------------------------------------------
XCHECK_SOURCES     = $(filter-out tb/pmc_%,$(shell grep -v -e '^//' -e '^$$' tb/files.f))
XCHECK_BAD_FILE    = rtl/pmc_top_miss_arbiter.sv
XCHECK_BAD_SOURCES = $(patsubst $(XCHECK_BAD_FILE),$(CHECK_DIR)/xcheck_bad/$(notdir $(XCHECK_BAD_FILE)),$(XCHECK_SOURCES))
XCHECK_RESULTS     = ^xcheck  (unknown control|AXI requests)|^ERROR|Scope:

check-xcheck:
	@mkdir -p $(CHECK_DIR)/xcheck
	@$(call run_check,$(CHECK_SIM) $(XCHECK_SOURCES) tests/cases/pmc_xcheck_tb.sv --top pmc_xcheck_tb,\
	  $(CHECK_DIR)/xcheck/sim.log,$(XCHECK_RESULTS))

check-xcheck-bad-case:
	@mkdir -p $(CHECK_DIR)/xcheck_bad
	@sed -f tests/cases/xcheck_valid_without_reset.sed $(XCHECK_BAD_FILE) \
	  > $(CHECK_DIR)/xcheck_bad/$(notdir $(XCHECK_BAD_FILE))
	@! cmp -s $(XCHECK_BAD_FILE) $(CHECK_DIR)/xcheck_bad/$(notdir $(XCHECK_BAD_FILE)) || \
	  { echo "bad case: the edit matched nothing"; exit 1; }
	@$(call expect_failure,$(CHECK_SIM) $(XCHECK_BAD_SOURCES) tests/cases/pmc_xcheck_tb.sv --top pmc_xcheck_tb,\
	  $(CHECK_DIR)/xcheck_bad/sim.log,unknown control samples.*FAIL)

# ---------------------------------------------------------------------------
# Directed tests of single cases
# ---------------------------------------------------------------------------
# Each test runs on the RTL, and again on a copy of the RTL with its patch,
# which puts back the fault that the test was written for and must fail it.
CASE_TESTS   := pmc_order_tb pmc_error_log_tb pmc_short_reset_tb pmc_apb_reset_cut_tb \
                pmc_table_base_tb pmc_replacement_tb
CASE_SOURCES  = $(filter-out tb/pmc_tb.sv,$(shell grep -v -e '^//' -e '^$$' tb/files.f))
CASE_RESULTS := ^case |^BENCH|^ERROR

check-cases: $(addprefix check-case-,$(CASE_TESTS))

$(addprefix check-case-,$(CASE_TESTS)): check-case-%:
	@mkdir -p $(CHECK_DIR)/cases/$*
	@$(call run_check,cd $(CHECK_DIR)/cases/$* && $(CHECK_SIM) --timescale 1ns/1ps $(addprefix $(CURDIR)/,$(CASE_SOURCES) tests/cases/$*.sv) --top $*,\
	  $(CURDIR)/$(CHECK_DIR)/cases/$*/sim.log,$(CASE_RESULTS))

check-cases-bad-cases: $(addprefix check-case-bad-,$(CASE_TESTS))

$(addprefix check-case-bad-,$(CASE_TESTS)): check-case-bad-%:
	@rm -rf $(CHECK_DIR)/cases_bad/$* && mkdir -p $(CHECK_DIR)/cases_bad/$*
	@cp -r rtl $(CHECK_DIR)/cases_bad/$*/rtl
	@patch -s -p1 -d $(CHECK_DIR)/cases_bad/$* < tests/cases/$*.patch
	@$(call expect_failure,cd $(CHECK_DIR)/cases_bad/$* && $(CHECK_SIM) --timescale 1ns/1ps \
	  $(foreach file,$(CASE_SOURCES),$(if $(filter rtl/%,$(file)),$(CURDIR)/$(CHECK_DIR)/cases_bad/$*/$(file),$(CURDIR)/$(file))) \
	  $(CURDIR)/tests/cases/$*.sv --top $*,$(CURDIR)/$(CHECK_DIR)/cases_bad/$*/sim.log,^case .*FAIL)

# ---------------------------------------------------------------------------
# Scan shift through the placed netlists
# ---------------------------------------------------------------------------
SCAN_RESULTS = ^scan flush|^ERROR

$(addprefix check-scan-,$(CHECK_LEVELS)): check-scan-%:
	@python3 scripts/check_scan_flush.py $* $(CHECK_DIR)/scan/$*
	@$(call run_check,$(CHECK_SIM_GATE) -f $(CHECK_DIR)/scan/$*/sources.f --top pmc_scan_flush_tb,\
	  $(CHECK_DIR)/scan/$*/sim.log,$(SCAN_RESULTS))

check-scan-bad-case:
	@mkdir -p $(CHECK_DIR)/scan_bad
	@sed -f tests/cases/scan_enable_tied_low.sed build/pmc_bank/place/pmc_bank.v > $(CHECK_DIR)/scan_bad/pmc_bank.v
	@! cmp -s build/pmc_bank/place/pmc_bank.v $(CHECK_DIR)/scan_bad/pmc_bank.v || \
	  { echo "bad case: the edit matched nothing"; exit 1; }
	@python3 scripts/check_scan_flush.py pmc_bank $(CHECK_DIR)/scan_bad --netlist pmc_bank=$(CHECK_DIR)/scan_bad/pmc_bank.v
	@$(call expect_failure,$(CHECK_SIM_GATE) -f $(CHECK_DIR)/scan_bad/sources.f --top pmc_scan_flush_tb,\
	  $(CHECK_DIR)/scan_bad/sim.log,chain.*FAIL)

# ---------------------------------------------------------------------------
# Placed partitions and top outline
# ---------------------------------------------------------------------------
$(addprefix check-utilization-,$(CHECK_PARTITIONS)): check-utilization-%:
	@mkdir -p $(CHECK_DIR)
	@$(call own_listed,check-utilization-$*,$(call run_check,LEVEL=$* DB=build/$*/place/$*.odb \
	  $(CHECK_PNR) scripts/check_utilization.tcl,$(CHECK_DIR)/utilization_$*.log,^utilization))

# A listed check that passes must fail
check-listed-bad-case:
	@$(call expect_failure,$(MAKE) --no-print-directory check-utilization-pmc_bank \
	  OWN_PENDING=tests/cases/pending_listed_pass,$(CHECK_DIR)/listed_bad.log,passes.*lists it)

check-utilization-bad-case:
	@mkdir -p $(CHECK_DIR)
	@$(call expect_failure,LEVEL=pmc_bank DB=build/pmc_bank/place/pmc_bank.odb \
	  CHECK_CASE=tests/cases/utilization_low.tcl $(CHECK_PNR) scripts/check_utilization.tcl,\
	  $(CHECK_DIR)/utilization_bad.log,^utilization.*FAIL)

check-outline:
	@mkdir -p $(CHECK_DIR)
	@$(call run_check,DB=build/pmc_top/place/pmc_top.odb $(CHECK_PNR) scripts/check_outline.tcl,\
	  $(CHECK_DIR)/outline.log,^outline)

check-outline-bad-case:
	@mkdir -p $(CHECK_DIR)
	@$(call expect_failure,DB=build/pmc_top/place/pmc_top.odb CHECK_CASE=tests/cases/outline_wide_channel.tcl \
	  $(CHECK_PNR) scripts/check_outline.tcl,$(CHECK_DIR)/outline_bad.log,channel u_bank1. u_xlate +1[0-9]\.[0-9]+ um.*FAIL)

# ---------------------------------------------------------------------------
# Threshold mix and placed cells
# ---------------------------------------------------------------------------
PLACED_DEFS = $(foreach level,$(CHECK_LEVELS),--def $(level)=build/$(level)/place/$(level).def)

check-slvt:
	@python3 scripts/check_cells.py slvt $(PLACED_DEFS)

check-slvt-bad-case:
	@mkdir -p $(CHECK_DIR)
	@$(call expect_failure,python3 scripts/check_cells.py slvt $(PLACED_DEFS) --def pmc_bank=tests/cases/cells_slvt_heavy.def,\
	  $(CHECK_DIR)/slvt_bad.log,^slvt  pmc_bank.*FAIL)

check-cell-total:
	@$(call own_listed,check-cell-total,python3 scripts/check_cells.py total $(PLACED_DEFS))

check-cell-total-bad-case:
	@mkdir -p $(CHECK_DIR)
	@$(call expect_failure,python3 scripts/check_cells.py total $(PLACED_DEFS) --def pmc_bank=tests/cases/cells_truncated.def,\
	  $(CHECK_DIR)/cell_total_bad.log,cannot be read.*FAIL)

check-cell-size-bad-case:
	@mkdir -p $(CHECK_DIR)
	@$(call expect_failure,python3 scripts/check_cells.py total $(PLACED_DEFS) --def pmc_bank=tests/cases/cells_bank_small.def,\
	  $(CHECK_DIR)/cell_size_bad.log,^cells  pmc_bank .*FAIL)

# ---------------------------------------------------------------------------
# Flat clock insertion and skew
# ---------------------------------------------------------------------------
CLOCK_LIBS        = $(SLOW_LIBS) $(foreach level,$(CHECK_PARTITIONS),$(call macro_libs,$(level)))
CLOCK_NETLIST     = build/$(1)/final/$(1).v
CLOCK_SPEF        = build/$(1)/final/$(1).spef
CLOCK_STAGE      ?= place
ESTIMATED_NETLIST = $(CHECK_DIR)/clock/$(1).v
ESTIMATED_SPEF    = $(CHECK_DIR)/clock/$(1).spef

clock_inputs = LIBS="$(CLOCK_LIBS)" SDC=constraints/pmc_top.func.sdc \
               NETLISTS="$(call $(1),pmc_bank) $(call $(1),pmc_xlate) $(call $(1),pmc_top)" \
               TOP_SPEF=$(call $(2),pmc_top) BANK_SPEF=$(call $(2),pmc_bank) XLATE_SPEF=$(call $(2),pmc_xlate)

check-clock:
	@mkdir -p $(CHECK_DIR)/clock
	@$(call run_check,$(call clock_inputs,CLOCK_NETLIST,CLOCK_SPEF) $(CHECK_PNR) scripts/check_clock_tree.tcl,\
	  $(CHECK_DIR)/clock/final.log,^clock)

# Estimated parasitics of an earlier stage stand in until the levels are routed
check-clock-estimates:
	@mkdir -p $(CHECK_DIR)/clock
	@for level in $(CHECK_LEVELS); do \
	  LIBS="$(CLOCK_LIBS)" DB=build/$$level/$(CLOCK_STAGE)/$$level.odb SDC=constraints/$$level.func.sdc \
	    PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$(CHECK_DIR)/clock/$$level.spef NETLIST=$(CHECK_DIR)/clock/$$level.v \
	    $(CHECK_PNR) scripts/check_clock_estimate.tcl > $(CHECK_DIR)/clock/estimate_$$level.log 2>&1 || \
	    { tail -5 $(CHECK_DIR)/clock/estimate_$$level.log; exit 1; }; \
	done

check-clock-estimated: check-clock-estimates
	@$(call run_check,$(call clock_inputs,ESTIMATED_NETLIST,ESTIMATED_SPEF) $(CHECK_PNR) scripts/check_clock_tree.tcl,\
	  $(CHECK_DIR)/clock/estimated.log,^clock)

check-clock-bad-case: check-clock-estimates
	@$(call expect_failure,$(call clock_inputs,ESTIMATED_NETLIST,ESTIMATED_SPEF) BANK_SPEF=tests/cases/clock_no_nets.spef \
	  $(CHECK_PNR) scripts/check_clock_tree.tcl,$(CHECK_DIR)/clock/bad.log,nets without parasitics +[1-9].*FAIL)

# ---------------------------------------------------------------------------
# Grid via plates on the memories' supply pins
# ---------------------------------------------------------------------------
# The top's DRC reads the partitions' memories without their LEF pins: this
# holds every grid via plate over a memory to the memory's M4 supply pins.
memory_plates = python3 scripts/check_memory_plates.py --level $(1) --gds build/$(1)/final/$(1).gds \
  --def build/$(1)/final/$(1).def $(addprefix --lef ,$(2))

check-memory-plates: $(addprefix check-memory-plates-,$(CHECK_PARTITIONS))

$(addprefix check-memory-plates-,$(CHECK_PARTITIONS)): check-memory-plates-%:
	@$(call memory_plates,$*,$(call macro_lefs,$*))

check-memory-plates-bad-case:
	@mkdir -p $(CHECK_DIR)/memory_plates
	@sed -f tests/cases/memory_pins_narrowed.sed $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  > $(CHECK_DIR)/memory_plates/fakeram_256x128.lef
	@$(call expect_failure,$(call memory_plates,pmc_bank,$(CHECK_DIR)/memory_plates/fakeram_256x128.lef \
	  $(PLATFORM_DIR)/lef/fakeram7_64x28.lef),$(CHECK_DIR)/memory_plates/bad.log,^memory plates  pmc_bank .* [1-9][0-9]* off a memory pin.*FAIL)

# ---------------------------------------------------------------------------
# IR drop of the levels against the rail
# ---------------------------------------------------------------------------
check-ir-split:
	@python3 scripts/check_ir_split.py

check-ir-split-bad-case:
	@mkdir -p $(CHECK_DIR)
	@$(call expect_failure,python3 scripts/check_ir_split.py $(foreach level,$(CHECK_LEVELS),--report $(level)=tests/cases/ir_split/$(level).json),\
	  $(CHECK_DIR)/ir_split_bad.log,^ir  rail.*FAIL)

# ---------------------------------------------------------------------------
# All checks, and every bad case
# ---------------------------------------------------------------------------
checks: check-xcheck check-cases $(addprefix check-scan-,$(CHECK_LEVELS)) $(addprefix check-utilization-,$(CHECK_PARTITIONS)) \
        check-outline check-slvt check-cell-total check-clock check-ir-split \
        $(addprefix check-memory-plates-,$(CHECK_PARTITIONS))

check-bad-cases: check-xcheck-bad-case check-cases-bad-cases check-listed-bad-case check-scan-bad-case check-utilization-bad-case check-outline-bad-case \
                 check-slvt-bad-case check-cell-total-bad-case check-cell-size-bad-case check-clock-bad-case \
                 check-ir-split-bad-case check-memory-plates-bad-case

.PHONY: checks check-bad-cases check-xcheck check-xcheck-bad-case check-scan-bad-case \
        check-cases check-cases-bad-cases $(addprefix check-case-,$(CASE_TESTS)) $(addprefix check-case-bad-,$(CASE_TESTS)) \
        $(addprefix check-scan-,$(CHECK_LEVELS)) $(addprefix check-utilization-,$(CHECK_PARTITIONS)) \
        check-utilization-bad-case check-listed-bad-case check-outline check-outline-bad-case check-slvt check-slvt-bad-case \
        check-cell-total check-cell-total-bad-case check-cell-size-bad-case check-clock check-clock-estimates \
        check-clock-estimated check-clock-bad-case check-ir-split check-ir-split-bad-case \
        check-memory-plates $(addprefix check-memory-plates-,$(CHECK_PARTITIONS)) check-memory-plates-bad-case

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
