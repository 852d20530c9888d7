# release 1.2: the 937.5 MHz grade, release 1.1's function synthesized and laid
# out afresh at 1.0666 ns on the outline and pins of the 800 MHz grade. Its RTL
# is the patched copy that make eco-source writes; its constraints, settings and
# folders are its own, and release 1.0's stages and rules run in them.
grade_default_goal := $(.DEFAULT_GOAL)

GRADE := g7500
GRADE_DIR := build/$(GRADE)
GRADE_DESIGN := designs/phmm_engine_$(GRADE).json
GRADE_CONFIG := signoff/phmm_engine_$(GRADE).toml
GRADE_SDC := constraints/phmm_engine_$(GRADE).func.sdc
GRADE_SETTINGS := flow/phmm_engine/grade_$(GRADE).tcl
GRADE_PINS := flow/phmm_engine/pins_release_1_0.tcl
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_NETLIST := $(GRADE_SYNTH_DIR)/phmm_engine.v
GRADE_LAYOUT_DIR := $(GRADE_DIR)/layout
GRADE_VIEWS_DIR := $(GRADE_DIR)/views
GRADE_SIGNOFF_OUT := build/signoff/phmm_engine_$(GRADE)
GRADE_THREADS ?= $(LAYOUT_THREADS)

grade_design = $(shell python3 -c 'import json; d = json.load(open("$(GRADE_DESIGN)")); print($(1))' 2>/dev/null)
GRADE_SYNTH_RTL = $(filter-out %/models/%,$(call grade_design," ".join(d["files"])))

# synthesis of release 1.1's copy against the grade's constraints
grade-synth: $(GRADE_NETLIST)

$(GRADE_NETLIST): $(ECO_SRC)/.patched $(GRADE_DESIGN) $(GRADE_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(GRADE_SYNTH_DIR)
	@echo "synthesis of the $(GRADE) grade into $(GRADE_SYNTH_DIR)"
	@$(call synth_run,$(GRADE_SYNTH_RTL),$(GRADE_SDC),$(GRADE_SYNTH_DIR),)
	cat $(GRADE_SYNTH_DIR)/summary.rpt

# release 1.0's stages, rules and own checks in the grade's folders
grade_make = $(MAKE) --no-print-directory LAYOUT_DIR=$(GRADE_LAYOUT_DIR) VIEWS_DIR=$(GRADE_VIEWS_DIR) \
  LAYOUT_NETLIST=$(GRADE_NETLIST) LAYOUT_SDC=$(GRADE_SDC) LAYOUT_SETTINGS=$(GRADE_SETTINGS) \
  LAYOUT_SETTINGS_FILES=$(GRADE_PINS) VIEW_CHECK_PERIOD=1066.6 VIEW_CHECK_REFERENCE=$(ECO_VIEWS_DIR) \
  LAYOUT_THREADS=$(GRADE_THREADS) DESIGN=$(GRADE_DESIGN) CONFIG=$(GRADE_CONFIG) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) \
  CHECK_SDC=$(GRADE_SDC) CHECKS_DIR=$(GRADE_DIR)/checks PE_TABLE_DOC=$(GRADE_LAYOUT_DIR)/reports/timing_pe.rst \
  PE_TABLE_NOTES=doc/timing_pe_notes_g7500.rst.in SIGNOFF_SELFTESTS=

grade-place: $(GRADE_NETLIST)
	@$(grade_make) place place-picture

grade-layout: $(GRADE_NETLIST)
	@$(grade_make) signoff-layout views overview $(GRADE_LAYOUT_DIR)/phmm_engine_10_final.png

grade-signoff: grade-layout
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_OUT)
	@$(MAKE) --no-print-directory grade-checks

grade-floorplan-check: grade-place
	@$(grade_make) floorplan-check

# release 1.0's own checks on the grade's layout, then its spare cells and the comparison of its views
grade-checks:
	@status=0; \
	$(grade_make) signoff-checks RUN_NAME="$(RUN_NAME)" || status=1; \
	$(grade_make) spare-check spare-check-selftest SPARE_DEF=$(GRADE_LAYOUT_DIR)/phmm_engine.final.def \
	  SPARE_REPORT_DIR=$(GRADE_LAYOUT_DIR)/reports/spares || status=1; \
	$(grade_make) view-reference-selftest || status=1; \
	exit $$status

grade-release: grade-layout
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(THREADS) --release --out build/signoff/release_$(GRADE)

grade-bench: $(ECO_SRC)/.patched
	@$(MAKE) --no-print-directory bench DESIGN=$(GRADE_DESIGN) BENCH_DIR=$(GRADE_DIR)/bench

clean-grade:
	rm -rf $(GRADE_DIR) $(GRADE_SIGNOFF_OUT)

.PHONY: grade-synth grade-place grade-layout grade-signoff grade-checks grade-release grade-bench clean-grade

.DEFAULT_GOAL := $(grade_default_goal)
