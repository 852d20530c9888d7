# release 1.4: the 800 MHz engine laid out afresh for the logic's power, as a
# drop-in for release 1.1. Its function is release 1.1's patched copy and its
# netlist is that copy's synthesis (make eco-synth) with release 1.0's
# constraints; its settings and folders are its own, and release 1.0's stages
# and rules run in them. LP_VARIANT=lp_base builds the baseline, the same
# function with the released settings, in build/lp_base.
lp_default_goal := $(.DEFAULT_GOAL)

LP_VARIANT ?= lp
LP_DIR = build/$(LP_VARIANT)
LP_DESIGN := designs/phmm_engine_lp.json
LP_CONFIG := signoff/phmm_engine_lp.toml
LP_SETTINGS = flow/phmm_engine/$(LP_VARIANT).tcl
# release 1.4 reads lp.tcl alone; the power record's attempts read their chain of files
LP_SETTINGS_FILES = $(if $(filter lp,$(LP_VARIANT)),,$(wildcard flow/phmm_engine/lp_*.tcl) $(GRADE_SETTINGS)) $(GRADE_PINS)
LP_LAYOUT_DIR = $(LP_DIR)/layout
LP_VIEWS_DIR = $(LP_DIR)/views
LP_SIGNOFF_OUT = build/signoff/phmm_engine_$(LP_VARIANT)
LP_SIGNOFF = $(SIGNOFF) run $(LP_CONFIG) -D variant=$(LP_VARIANT) -j $(THREADS)
LP_THREADS ?= $(LAYOUT_THREADS)
# the router's timer setting inputs_one_by_one, as the variant's settings leave it, for the checks' sessions
LP_INPUTS_ONE_BY_ONE = $(or $(lastword $(shell sed -n 's/^set inputs_one_by_one \([01]\) *$$/\1/p' $(LP_SETTINGS))),0)

# release 1.0's stages, rules and own checks in the folders of the variant
lp_make = $(MAKE) --no-print-directory LAYOUT_DIR=$(LP_LAYOUT_DIR) VIEWS_DIR=$(LP_VIEWS_DIR) \
  LAYOUT_NETLIST=$(ECO_NETLIST) LAYOUT_SDC=$(FUNC_SDC) LAYOUT_SETTINGS=$(LP_SETTINGS) \
  LAYOUT_SETTINGS_FILES="$(LP_SETTINGS_FILES)" VIEW_CHECK_PERIOD=1250 VIEW_CHECK_REFERENCE=$(ECO_VIEWS_DIR) \
  LAYOUT_THREADS=$(LP_THREADS) DESIGN=$(LP_DESIGN) CONFIG=$(LP_CONFIG) SIGNOFF_OUT=$(LP_SIGNOFF_OUT) \
  SIGNOFF_RUN="$(LP_SIGNOFF)" CHECK_SDC=$(FUNC_SDC) CHECKS_DIR=$(LP_DIR)/checks \
  PE_TABLE_DOC=$(LP_LAYOUT_DIR)/reports/timing_pe.rst SIGNOFF_SELFTESTS= CHECK_INPUTS_ONE_BY_ONE=$(LP_INPUTS_ONE_BY_ONE)

lp-place: $(ECO_NETLIST)
	@$(lp_make) place place-picture

lp-clock: $(ECO_NETLIST)
	@$(lp_make) clock

lp-layout: $(ECO_NETLIST)
	@$(lp_make) signoff-layout views overview $(LP_LAYOUT_DIR)/phmm_engine_10_final.png

# the flow's power estimate of stage LP_STAGE
LP_STAGE ?= 7_clock
LP_CORNER ?= TT
lp-estimate:
	@$(lp_make) power-estimate ESTIMATE_STAGE=$(LP_STAGE) ESTIMATE_CORNER=$(LP_CORNER)

lp-signoff: lp-layout
	$(LP_SIGNOFF) $(SIGNOFF_FLAGS) --out $(LP_SIGNOFF_OUT)
	@$(MAKE) --no-print-directory lp-checks

# the power run of the sign-off command alone, as the power record measures a layout
lp-power: lp-layout
	$(LP_SIGNOFF) --only power --out build/signoff/power_$(LP_VARIANT)

# release 1.0's own checks on the layout, the path classes at SS and FF, then its spare cells and the
# comparison of its views with release 1.1's
lp-checks:
	@status=0; \
	$(lp_make) signoff-checks RUN_NAME="$(RUN_NAME)" || status=1; \
	$(lp_make) lp-path-classes || status=1; \
	$(lp_make) spare-check spare-check-selftest SPARE_DEF=$(LP_LAYOUT_DIR)/phmm_engine.final.def \
	  SPARE_REPORT_DIR=$(LP_LAYOUT_DIR)/reports/spares || status=1; \
	$(lp_make) view-reference-selftest || status=1; \
	exit $$status

# the worst path of each class on the final layout, setup at SS and hold at FF
lp-path-classes:
	@status=0; \
	$(lp_make) path-classes CHECK_CORNER=SS CHECK_DEF=$(LP_LAYOUT_DIR)/phmm_engine.final.def \
	  CHECK_SPEF=$(LP_VIEWS_DIR)/phmm_engine.slow.spef || status=1; \
	$(lp_make) path-classes CHECK_CORNER=FF CHECK_DEF=$(LP_LAYOUT_DIR)/phmm_engine.final.def \
	  CHECK_SPEF=$(LP_VIEWS_DIR)/phmm_engine.fast.spef || status=1; \
	exit $$status

lp-release: lp-layout
	$(LP_SIGNOFF) --release --out build/signoff/release_$(LP_VARIANT)

lp-floorplan-check: lp-place
	@$(lp_make) floorplan-check

# the placed netlist proved equal to release 1.1's RTL
lp-eq: lp-place
	$(MAKE) --no-print-directory eq DESIGN=$(LP_DESIGN) EQ_HINTS=$(ECO_SYNTH_DIR)/stages \
	  NETLIST=$(LP_LAYOUT_DIR)/6_place.v EQ_NAME=$(LP_VARIANT)_placed

# hand-off views
lp-views: $(ECO_NETLIST)
	@$(lp_make) views

# release 1.4's settings file against the power record's chain of files, and the comparison seen to
# fail on a copy with one setting changed
lp-settings-compare:
	tclsh flow/lib/settings_compare.tcl $(abspath flow) flow/phmm_engine/lp_chain.tcl flow/phmm_engine/lp.tcl

lp-settings-compare-selftest:
	@mkdir -p build/checks/settings
	@sed 's/^set clock_max_sink_slew 75$$/set clock_max_sink_slew 70/' flow/phmm_engine/lp.tcl > build/checks/settings/lp_bad.tcl
	@! cmp -s flow/phmm_engine/lp.tcl build/checks/settings/lp_bad.tcl || { echo "FAIL the changed copy was not written"; exit 1; }
	@if tclsh flow/lib/settings_compare.tcl $(abspath flow) flow/phmm_engine/lp_chain.tcl build/checks/settings/lp_bad.tcl \
	  > build/checks/settings/lp_bad.rpt; then echo "FAIL the comparison passed a changed setting"; exit 1; fi
	@grep -q "^clock_max_sink_slew: 75 against 70" build/checks/settings/lp_bad.rpt || { echo "FAIL the change went unnamed"; exit 1; }
	@echo "settings comparison selftest: pass"

clean-lp:
	rm -rf $(LP_DIR) $(LP_SIGNOFF_OUT)

.PHONY: lp-place lp-clock lp-layout lp-estimate lp-signoff lp-power lp-checks lp-path-classes lp-release \
  lp-floorplan-check lp-eq lp-views lp-settings-compare lp-settings-compare-selftest clean-lp

.DEFAULT_GOAL := $(lp_default_goal)
