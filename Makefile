include tools/tools.mk
-include flow/layout.mk
include checks/checks.mk
include checks/views.mk
include flow/eco.mk
include flow/grade.mk
include flow/metal_eco.mk
include flow/lp.mk
include flow/compact.mk
include flow/sram6.mk
include checks/unit.mk
include checks/spares.mk
include checks/power.mk
include checks/sram6.mk

TOP := phmm_engine
DESIGN := designs/$(TOP).json
CONFIG := signoff/$(TOP).toml
FUNC_SDC := constraints/$(TOP).func.sdc
SIGNOFF ?= signoff
SIGNOFF_RUN = $(SIGNOFF) run $(CONFIG) -j $(THREADS)

# sources from the design description; the macro models serve simulation only
design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); print($(1))' 2>/dev/null)
RTL_FILES = $(call design," ".join(d["files"]))
SYNTH_RTL = $(filter-out %/models/%,$(RTL_FILES))
SIM_RTL = $(RTL_FILES) $(filter-out $(RTL_FILES),$(wildcard rtl/models/*.sv))

# synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SIZES := 12 14 16

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(DESIGN) $(SYNTH_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	@test -n "$(SYNTH_RTL)" || { echo "synth: no RTL listed in $(DESIGN)"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	@echo "synthesis of $(TOP) into $(SYNTH_DIR)"
	@$(call synth_run,$(SYNTH_RTL),$(FUNC_SDC),$(SYNTH_DIR),)
	cat $(SYNTH_DIR)/summary.rpt

sizing: $(foreach size,$(SIZES),$(SYNTH_DIR)/sizing/$(size)/summary.rpt)
	@for size in $(SIZES); do grep -H -E "^(cells|registers|LVT|SLVT|worst)" $(SYNTH_DIR)/sizing/$$size/summary.rpt; done

$(SYNTH_DIR)/sizing/%/summary.rpt: $(DESIGN) $(SYNTH_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	@echo "synthesis with PE_COUNT = $* into $(@D)"
	@$(call synth_run,$(SYNTH_RTL),$(FUNC_SDC),$(@D),$*)

# equivalence, of the synthesis netlist unless NETLIST names another
NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR := build/eq
EQ_NAME ?= $(basename $(notdir $(NETLIST)))
EQ_HINTS ?= $(SYNTH_DIR)/stages

eq: $(NETLIST)
	@echo "equivalence of $(NETLIST) with the RTL in $(EQ_DIR)/$(EQ_NAME)"
	@$(call eq_prove,$(EQ_DIR)/$(EQ_NAME),$(NETLIST),$(SYNTH_RTL),$(EQ_HINTS))

# testbench, every run of the design description
BENCH_DIR ?= build/bench
BENCH_TOP = $(call design,d["bench"]["top"])
BENCH_FILES = $(call design," ".join(d["bench"]["files"]))
PERIOD_NS = $(call design,d["clocks"][0]["period_ns"])
TIMESCALE = $(call design,d["bench"].get("timescale") or "")

bench: $(DESIGN)
	@test -n "$(BENCH_TOP)" || { echo "bench: no bench in $(DESIGN)"; exit 1; }
	mkdir -p $(BENCH_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN)"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@passed=0; failed=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
	  $(call sim_run,$(BENCH_TOP),$(SIM_RTL) $(BENCH_FILES) $$arguments +period_ns=$(PERIOD_NS),$(BENCH_DIR),$(TIMESCALE)) \
	    < /dev/null > $(BENCH_DIR)/$$name.log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q "BENCH PASS" $(BENCH_DIR)/$$name.log && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$name.log; \
	  then echo "pass $$name"; passed=$$((passed + 1)); \
	  else echo "FAIL $$name ($(BENCH_DIR)/$$name.log)"; failed=$$((failed + 1)); fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

mutants:
	$(SIGNOFF_RUN) --only mutants --out build/ci/mutants

# constraints against the locked limits, on the synthesis netlist unless EARLY names a placed DEF
EARLY ?= $(SYNTH_NETLIST)
EARLY_OUT ?= $(SYNTH_DIR)/early

early: $(EARLY)
	$(SIGNOFF_RUN) --early $(EARLY) --out $(EARLY_OUT)

# whole sign-off from a clean build: the layout to GDS, the views, the sign-off command and the own checks
SIGNOFF_OUT ?= build/signoff/$(TOP)
SIGNOFF_FLAGS ?=
SPEF_SS = $(VIEWS_DIR)/phmm_engine.slow.spef
SPEF_FF = $(VIEWS_DIR)/phmm_engine.fast.spef
PARASITICS_ORIGIN = extracted from the final layout by the open extractor with sign-off's rules and cut resistances
RUN_NAME ?= local
# the checks' self-tests run once, on release 1.0's layout
SIGNOFF_SELFTESTS ?= view-check-selftest checks-selftest

# release 1.0, the eco of release 1.1 on its final database, the 937.5 MHz grade of release 1.2, its
# metal-only eco of release 1.3, release 1.4 laid out for power, release 1.5 on the compact outline and
# release 1.6 with six SRAMs, each with its own checks, then the unit tests and the release runs of 1.4,
# 1.5 and 1.6. Every step runs, and the last line counts those that failed.
SIGNOFF_STEPS := signoff-1.0 eco-signoff grade-signoff eco2-signoff lp-signoff compact-signoff sram6-signoff \
  signoff-units lp-release compact-release sram6-release

signoff: signoff-layout views
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff step $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "signoff step $$step failed"; }; \
	done; \
	echo "signoff: $(words $(SIGNOFF_STEPS)) steps, $$failed failed"; \
	test $$failed -eq 0

signoff-1.0: signoff-layout views
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory signoff-checks

signoff-units:
	$(MAKE) --no-print-directory regfile-saturation regfile-saturation-selftest lp-settings-compare \
	  lp-settings-compare-selftest compact-floorplan-check-test sram6-floorplan-check-test sram6-wrapper-test \
	  sram6-protocol sram6-mutants-new

signoff-checks: $(FINAL_DEF) $(FINAL_NETLIST)
	@status=0; \
	$(MAKE) --no-print-directory scan-shift CHECK_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory power-up power-up-netlist POWER_UP_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory vt-share CHECK_DEF=$(FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory pe-timing CHECK_CORNER=SS CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(SPEF_SS) || status=1; \
	$(MAKE) --no-print-directory pe-timing CHECK_CORNER=FF CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(SPEF_FF) || status=1; \
	$(MAKE) --no-print-directory clock-tree CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(SPEF_SS) || status=1; \
	$(MAKE) --no-print-directory shift-timing CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(SPEF_FF) || status=1; \
	$(MAKE) --no-print-directory pe-table CHECK_DEF=$(FINAL_DEF) CHECK_SPEF_SS=$(SPEF_SS) CHECK_SPEF_FF=$(SPEF_FF) \
	  PE_TABLE_ORIGIN="$(PARASITICS_ORIGIN)" RUN_NAME="$(RUN_NAME)" || status=1; \
	$(MAKE) --no-print-directory correlation CHECK_DEF=$(FINAL_DEF) CHECK_SPEF_SS=$(SPEF_SS) CHECK_SPEF_FF=$(SPEF_FF) \
	  CORRELATION_SIGNOFF=$(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory view-check || status=1; \
	$(FLOORPLAN_CHECK) --floorplan $(FLOORPLAN_DEF) $(FINAL_DEF) || status=1; \
	for selftest in $(SIGNOFF_SELFTESTS); do $(MAKE) --no-print-directory $$selftest || status=1; done; \
	exit $$status

# continuous integration: every step runs, and the last line counts them
CI_STEPS := model function mutants synth place early eq floorplan selftest unit levels

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci step $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci step $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m unittest discover -s model

# release 1.0, release 1.1's patched copy, the grade of release 1.2 and the patched copy of 1.3, under
# their own configurations, side by side; the grade has release 1.1's RTL, so its coverage and mutants
# are 1.1's
ci-function: eco-source eco2-source
	@$(MAKE) --no-print-directory -j 4 --output-sync=target ci-function-1.0 ci-function-1.1 ci-function-1.2 \
	  ci-function-1.3

ci-mutants: eco-source eco2-source
	@$(MAKE) --no-print-directory -j 3 --output-sync=target ci-mutants-1.0 ci-mutants-1.1 ci-mutants-1.3

ci-function-1.0:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage --out build/ci/function

ci-function-1.1:
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench,coverage --out build/ci/eco_function

ci-function-1.2:
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(THREADS) --only lock,design,bench --out build/ci/grade_function

ci-function-1.3:
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(THREADS) --only lock,design,bench,coverage --out build/ci/eco2_function

ci-mutants-1.0:
	$(SIGNOFF_RUN) --only mutants --out build/ci/mutants

ci-mutants-1.1:
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) --only mutants --out build/ci/eco_mutants

ci-mutants-1.3:
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(THREADS) --only mutants --out build/ci/eco2_mutants

ci-synth: synth

ci-place: place place-picture

ci-early: $(PLACED_DEF)
	$(MAKE) --no-print-directory early EARLY=$(PLACED_DEF) EARLY_OUT=build/ci/early

ci-eq: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory eq NETLIST=$(PLACED_NETLIST) EQ_NAME=placed

ci-floorplan: floorplan-check floorplan-check-test

ci-selftest: checks-selftest

ci-unit: regfile-saturation regfile-saturation-selftest sram6-wrapper-test sram6-protocol

# the grade and releases 1.4, 1.5 and 1.6 as levels, side by side once their netlists are built, each
# with its layout threads; run one after another they took CI to 20.4 minutes on an idle machine
ci-levels: $(ECO_NETLIST) $(GRADE_NETLIST) $(SRAM6_NETLIST)
	@$(MAKE) --no-print-directory -j 4 --output-sync=target ci-grade ci-lp ci-compact ci-sram6 SRAM6_THREADS=4

# the grade through placement on its own floorplan, its constraints on what that placed, the proof of the
# placed netlist against its RTL, and the floorplan and scan targets
ci-grade: grade-place
	$(MAKE) --no-print-directory early CONFIG=$(GRADE_CONFIG) EARLY=$(GRADE_LAYOUT_DIR)/6_place.def \
	  EARLY_OUT=build/ci/grade_early
	$(MAKE) --no-print-directory eq DESIGN=$(GRADE_DESIGN) EQ_HINTS=$(GRADE_SYNTH_DIR)/stages \
	  NETLIST=$(GRADE_LAYOUT_DIR)/6_place.v EQ_NAME=grade_placed
	@$(grade_make) floorplan-check

# release 1.4 through placement on its own settings, its constraints on what that placed, the proof of
# the placed netlist against release 1.1's RTL, and the floorplan and scan targets
ci-lp: lp-place
	$(MAKE) --no-print-directory early CONFIG=$(LP_CONFIG) EARLY=$(LP_LAYOUT_DIR)/6_place.def \
	  EARLY_OUT=build/ci/lp_early
	$(MAKE) --no-print-directory lp-eq
	@$(lp_make) floorplan-check

# release 1.5 through placement on the compact outline, its constraints on what that placed, the proof
# of the placed netlist against release 1.1's RTL, the floorplan check and its self-test (release 1.0's
# arrangement on the compact outline and two scan pins exchanged must fail), and release 1.4's settings
# file against the power record's chain
ci-compact: compact-place
	$(MAKE) --no-print-directory early CONFIG=$(COMPACT_CONFIG) EARLY=$(COMPACT_LAYOUT_DIR)/6_place.def \
	  EARLY_OUT=build/ci/compact_early
	$(MAKE) --no-print-directory compact-eq
	@$(compact_make) floorplan-check
	@$(MAKE) --no-print-directory compact-floorplan-check-test lp-settings-compare lp-settings-compare-selftest

clean: clean-layout
	rm -rf $(SYNTH_DIR) $(EQ_DIR) $(BENCH_DIR) build/ci

.PHONY: synth sizing eq bench mutants early signoff signoff-1.0 signoff-units signoff-checks ci clean $(addprefix ci-,$(CI_STEPS)) \
  ci-grade ci-lp ci-compact \
  ci-function-1.0 ci-function-1.1 ci-function-1.2 ci-function-1.3 ci-mutants-1.0 ci-mutants-1.1 ci-mutants-1.3
.DELETE_ON_ERROR:
