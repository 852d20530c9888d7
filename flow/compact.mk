# release 1.5: release 1.4's engine on a compact 1.6:1 outline, a derivative
# for chip tops that want the engine smaller. Its function and netlist are
# release 1.4's (release 1.1's patched copy and its synthesis); its outline,
# pins and arrangement of the array are its own (doc/compact.rst), its other
# settings release 1.4's. COMPACT_VARIANT names a trial's settings file, built
# in a folder of its own.
compact_default_goal := $(.DEFAULT_GOAL)

COMPACT_VARIANT ?= compact
COMPACT_DIR = build/$(COMPACT_VARIANT)
COMPACT_DESIGN := designs/phmm_engine_compact.json
COMPACT_CONFIG := signoff/phmm_engine_compact.toml
COMPACT_SETTINGS = flow/phmm_engine/$(COMPACT_VARIANT).tcl
COMPACT_PINS := flow/phmm_engine/pins_compact.tcl
COMPACT_SETTINGS_FILES := flow/phmm_engine/compact.tcl flow/phmm_engine/lp.tcl $(COMPACT_PINS)
COMPACT_LAYOUT_DIR = $(COMPACT_DIR)/layout
COMPACT_VIEWS_DIR = $(COMPACT_DIR)/views
COMPACT_SIGNOFF_OUT = build/signoff/phmm_engine_$(COMPACT_VARIANT)
COMPACT_SIGNOFF = $(SIGNOFF) run $(COMPACT_CONFIG) -D variant=$(COMPACT_VARIANT) -j $(THREADS)
COMPACT_THREADS ?= $(LAYOUT_THREADS)
COMPACT_OUTLINE := 193.536 120.96
# the router's timer setting inputs_one_by_one, as the variant's settings leave it (lp.tcl, then
# compact.tcl, then the variant's file), for the checks' sessions
COMPACT_INPUTS_ONE_BY_ONE = $(or $(lastword $(shell sed -n 's/^set inputs_one_by_one \([01]\) *$$/\1/p' \
  flow/phmm_engine/lp.tcl flow/phmm_engine/compact.tcl $(COMPACT_SETTINGS))),0)

# release 1.0's stages, rules and own checks in the folders of the variant
compact_make = $(MAKE) --no-print-directory LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) VIEWS_DIR=$(COMPACT_VIEWS_DIR) \
  LAYOUT_NETLIST=$(ECO_NETLIST) LAYOUT_SDC=$(FUNC_SDC) LAYOUT_SETTINGS=$(COMPACT_SETTINGS) \
  LAYOUT_SETTINGS_FILES="$(COMPACT_SETTINGS_FILES)" VIEW_CHECK_PERIOD=1250 VIEW_CHECK_REFERENCE=$(ECO_VIEWS_DIR) \
  VIEW_CHECK_OUTLINE="$(COMPACT_OUTLINE)" VIEW_CHECK_PIN_ORDER=1 \
  LAYOUT_THREADS=$(COMPACT_THREADS) DESIGN=$(COMPACT_DESIGN) CONFIG=$(COMPACT_CONFIG) \
  SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT) SIGNOFF_RUN="$(COMPACT_SIGNOFF)" CHECK_SDC=$(FUNC_SDC) \
  CHECK_INPUTS_ONE_BY_ONE=$(COMPACT_INPUTS_ONE_BY_ONE) \
  CHECKS_DIR=$(COMPACT_DIR)/checks PE_TABLE_DOC=$(COMPACT_LAYOUT_DIR)/reports/timing_pe.rst SIGNOFF_SELFTESTS= \
  FLOORPLAN_SETTINGS="flow/phmm_engine/lp.tcl flow/phmm_engine/compact.tcl $(COMPACT_SETTINGS)"

compact-floorplan: $(ECO_NETLIST)
	@$(compact_make) floorplan

compact-place: $(ECO_NETLIST)
	@$(compact_make) place place-picture

compact-clock: $(ECO_NETLIST)
	@$(compact_make) clock

compact-layout: $(ECO_NETLIST)
	@$(compact_make) signoff-layout views overview $(COMPACT_LAYOUT_DIR)/phmm_engine_10_final.png

compact-signoff: compact-layout
	$(COMPACT_SIGNOFF) $(SIGNOFF_FLAGS) --out $(COMPACT_SIGNOFF_OUT)
	@$(MAKE) --no-print-directory compact-checks

# release 1.0's own checks on the layout, the path classes at SS and FF, its spare cells and the
# comparison of its views' pins with release 1.1's by name, edge and order
compact-checks:
	@status=0; \
	$(compact_make) signoff-checks RUN_NAME="$(RUN_NAME)" || status=1; \
	$(MAKE) --no-print-directory compact-path-classes || status=1; \
	$(compact_make) spare-check spare-check-selftest SPARE_DEF=$(COMPACT_LAYOUT_DIR)/phmm_engine.final.def \
	  SPARE_REPORT_DIR=$(COMPACT_LAYOUT_DIR)/reports/spares || status=1; \
	$(compact_make) view-reference-selftest || status=1; \
	exit $$status

# the worst path of each class on the final layout, setup at SS and hold at FF
compact-path-classes:
	@status=0; \
	$(compact_make) path-classes CHECK_CORNER=SS CHECK_DEF=$(COMPACT_LAYOUT_DIR)/phmm_engine.final.def \
	  CHECK_SPEF=$(COMPACT_VIEWS_DIR)/phmm_engine.slow.spef || status=1; \
	$(compact_make) path-classes CHECK_CORNER=FF CHECK_DEF=$(COMPACT_LAYOUT_DIR)/phmm_engine.final.def \
	  CHECK_SPEF=$(COMPACT_VIEWS_DIR)/phmm_engine.fast.spef || status=1; \
	exit $$status

compact-release: compact-layout
	$(COMPACT_SIGNOFF) --release --out build/signoff/release_$(COMPACT_VARIANT)

compact-floorplan-check: compact-place
	@$(compact_make) floorplan-check

# the floorplan check with release 1.5's settings must reject release 1.0's arrangement on the compact
# outline (trial X0, design review W2) for its densities, and a copy of release 1.5's placed DEF with two
# scan pins exchanged for its pin order
COMPACT_CHECK_TEST_DIR = build/compact_released/layout/reports
compact-floorplan-check-test: compact-place
	@$(MAKE) --no-print-directory compact-place COMPACT_VARIANT=compact_released COMPACT_THREADS=4
	@mkdir -p $(COMPACT_CHECK_TEST_DIR)
	@if $(FLOORPLAN_CHECK) $(addprefix --settings ,flow/phmm_engine/lp.tcl flow/phmm_engine/compact.tcl) \
	  --floorplan build/compact_released/layout/1_floorplan.def build/compact_released/layout/6_place.def \
	  > $(COMPACT_CHECK_TEST_DIR)/floorplan_c0.rpt 2>&1; then \
	  echo "FAIL the floorplan check accepted release 1.0's arrangement on the compact outline"; exit 1; fi
	@$(call expect,^FAIL array_density: ,$(COMPACT_CHECK_TEST_DIR)/floorplan_c0.rpt,the array's density went unseen)
	@$(call expect,^FAIL region_density: .*over the limit: array,$(COMPACT_CHECK_TEST_DIR)/floorplan_c0.rpt,the regions' density went unseen)
	@python3 checks/def_pin_swap.py $(COMPACT_LAYOUT_DIR)/6_place.def "scan_in[0]" "scan_in[7]" \
	  --out $(COMPACT_CHECK_TEST_DIR)/swapped.def
	@if $(FLOORPLAN_CHECK) $(addprefix --settings ,flow/phmm_engine/lp.tcl flow/phmm_engine/compact.tcl) \
	  --floorplan $(COMPACT_LAYOUT_DIR)/1_floorplan.def $(COMPACT_CHECK_TEST_DIR)/swapped.def \
	  > $(COMPACT_CHECK_TEST_DIR)/floorplan_swapped.rpt 2>&1; then \
	  echo "FAIL the floorplan check accepted two scan pins exchanged"; exit 1; fi
	@$(call expect,^FAIL pin_order: the order on the south edge differs,$(COMPACT_CHECK_TEST_DIR)/floorplan_swapped.rpt,the exchanged pins went unseen)
	@echo "compact floorplan check selftest: pass"

# the placed netlist proved equal to release 1.1's RTL
compact-eq: compact-place
	$(MAKE) --no-print-directory eq DESIGN=$(COMPACT_DESIGN) EQ_HINTS=$(ECO_SYNTH_DIR)/stages \
	  NETLIST=$(COMPACT_LAYOUT_DIR)/6_place.v EQ_NAME=$(COMPACT_VARIANT)_placed

# the committed pin table of the compact outline, written again from release 1.0's
compact-pins:
	python3 flow/lib/pin_refit.py --table $(GRADE_PINS) --out $(COMPACT_PINS) \
	  --source "release 1.0's pin table (pins_release_1_0.tcl)" --outline 207.36 129.6 \
	  --new-outline $(COMPACT_OUTLINE) --south-from 0.78 --south-to 22.0

clean-compact:
	rm -rf $(COMPACT_DIR) $(COMPACT_SIGNOFF_OUT)

.PHONY: compact-floorplan compact-place compact-clock compact-layout compact-signoff compact-checks \
  compact-release compact-floorplan-check compact-floorplan-check-test compact-eq compact-path-classes compact-pins clean-compact

.DEFAULT_GOAL := $(compact_default_goal)
