# release 1.6: release 1.5 with each boundary bank in one 256x256 SRAM, six
# SRAMs instead of eight. The RTL, bench, model, vectors and documents of 1.6
# are release 1.1's patched copy with the patches of eco/sram6 applied on top,
# in build/sram6/src, which the level's design description names. Its outline,
# pins, clocks and constraints are release 1.5's (doc/sram6.rst).
sram6_default_goal := $(.DEFAULT_GOAL)

SRAM6_NAME := sram6
SRAM6_DIR := build/$(SRAM6_NAME)
SRAM6_SRC := $(SRAM6_DIR)/src
SRAM6_PATCHES := $(sort $(wildcard eco/sram6/*.patch))
SRAM6_DESIGN := designs/phmm_engine_$(SRAM6_NAME).json
SRAM6_CONFIG := signoff/phmm_engine_$(SRAM6_NAME).toml
SRAM6_SYNTH_DIR := $(SRAM6_DIR)/synth
SRAM6_NETLIST := $(SRAM6_SYNTH_DIR)/phmm_engine.v
# the boundary banks' macro, read by synthesis and the proofs of this level only
SRAM6_MACRO := fakeram7_256x256
SRAM6_MACRO_LIB := $(ASAP7_LIB)/$(SRAM6_MACRO).lib
SRAM6_MACRO_LEF := $(ASAP7_LEF)/$(SRAM6_MACRO).lef
SRAM6_MACRO_MASTERS := fakeram_256x64 $(SRAM6_MACRO) fakeram7_128x64

sram6_design = $(shell python3 -c 'import json; d = json.load(open("$(SRAM6_DESIGN)")); print($(1))' 2>/dev/null)
SRAM6_SYNTH_RTL = $(filter-out %/models/%,$(call sram6_design," ".join(d["files"])))
# the macros' models for the checks' simulations
SRAM6_MODELS = $(call sram6_design," ".join(f for m in d["macros"] for f in m["model"]))
# simulation takes the macro models of the copy, since rtl/models holds no 256x256 model
SRAM6_SIM_RTL = $(call sram6_design," ".join(d["files"] + [f for m in d["macros"] for f in m["model"]]))

sram6-source: $(SRAM6_SRC)/.patched

# release 1.1's copy with the patches of 1.6, made again whenever the content of either changes
$(SRAM6_DIR)/source.inputs: $(ECO_SRC)/.patched FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(SRAM6_PATCHES) $(shell find $(ECO_SRC) -type f ! -name .patched 2>/dev/null | sort) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(SRAM6_SRC)/.patched: $(SRAM6_DIR)/source.inputs
	@test -n "$(SRAM6_PATCHES)" || { echo "no patches in eco/sram6"; exit 1; }
	rm -rf $(SRAM6_SRC)
	mkdir -p $(SRAM6_SRC)
	tar cf - -C $(ECO_SRC) $(ECO_COPIED) | tar xf - -C $(SRAM6_SRC)
	@for patch in $(SRAM6_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(SRAM6_SRC) < $$patch > $(SRAM6_DIR)/patch.log 2>&1 \
	    || { cat $(SRAM6_DIR)/patch.log; exit 1; }; \
	done
	@if find $(SRAM6_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "a patch left rejects in $(SRAM6_SRC)"; exit 1; fi
	touch $@

# the locked bench's runs on the patched copy
sram6-bench: $(SRAM6_SRC)/.patched
	@$(MAKE) --no-print-directory bench DESIGN=$(SRAM6_DESIGN) BENCH_DIR=$(SRAM6_DIR)/bench SIM_RTL="$(SRAM6_SIM_RTL)"

# synthesis of the patched copy with release 1.0's script and constraints; the 256x256 macro's
# Liberty and LEF join the others
sram6-synth: $(SRAM6_NETLIST)

$(SRAM6_NETLIST): MACRO_LIBS += $(SRAM6_MACRO_LIB)
$(SRAM6_NETLIST): MACRO_LEFS += $(SRAM6_MACRO_LEF)
$(SRAM6_NETLIST): $(SRAM6_SRC)/.patched $(SRAM6_DESIGN) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(SRAM6_SYNTH_DIR)
	@echo "synthesis of the $(SRAM6_NAME) copy into $(SRAM6_SYNTH_DIR)"
	@$(call synth_run,$(SRAM6_SYNTH_RTL),$(FUNC_SDC),$(SRAM6_SYNTH_DIR),)
	cat $(SRAM6_SYNTH_DIR)/summary.rpt

# the synthesis netlist proved equal to the patched RTL
sram6-eq: $(SRAM6_NETLIST)
	$(MAKE) --no-print-directory eq DESIGN=$(SRAM6_DESIGN) EQ_HINTS=$(SRAM6_SYNTH_DIR)/stages \
	  NETLIST=$(SRAM6_NETLIST) EQ_NAME=sram6_synth MACRO_LIBS="$(MACRO_LIBS) $(SRAM6_MACRO_LIB)"

# the sign-off command's function steps on the level
sram6-function: $(SRAM6_SRC)/.patched
	$(SIGNOFF) run $(SRAM6_CONFIG) -j $(THREADS) --only lock,design,bench,coverage --out build/ci/sram6_function

sram6-mutants: $(SRAM6_SRC)/.patched
	$(SIGNOFF) run $(SRAM6_CONFIG) -j $(THREADS) --only mutants --out build/ci/sram6_mutants

# the layout: release 1.5's stages, rules and own checks in the folders of the variant.
# SRAM6_VARIANT names a trial's settings file, built in a folder of its own
SRAM6_VARIANT ?= sram6
SRAM6_VARIANT_DIR = build/$(SRAM6_VARIANT)
SRAM6_SETTINGS = flow/phmm_engine/$(SRAM6_VARIANT).tcl
SRAM6_SETTINGS_FILES := flow/phmm_engine/sram6.tcl flow/phmm_engine/compact.tcl flow/phmm_engine/lp.tcl $(COMPACT_PINS)
SRAM6_LAYOUT_DIR = $(SRAM6_VARIANT_DIR)/layout
SRAM6_VIEWS_DIR = $(SRAM6_VARIANT_DIR)/views
SRAM6_SIGNOFF_OUT = build/signoff/phmm_engine_$(SRAM6_VARIANT)
SRAM6_SIGNOFF = $(SIGNOFF) run $(SRAM6_CONFIG) -D variant=$(SRAM6_VARIANT) -j $(THREADS)
SRAM6_THREADS ?= $(LAYOUT_THREADS)
SRAM6_INPUTS_ONE_BY_ONE = $(or $(lastword $(shell sed -n 's/^set inputs_one_by_one \([01]\) *$$/\1/p' \
  flow/phmm_engine/lp.tcl flow/phmm_engine/compact.tcl flow/phmm_engine/sram6.tcl $(SRAM6_SETTINGS))),0)

sram6_make = $(MAKE) --no-print-directory LAYOUT_DIR=$(SRAM6_LAYOUT_DIR) VIEWS_DIR=$(SRAM6_VIEWS_DIR) \
  LAYOUT_NETLIST=$(SRAM6_NETLIST) LAYOUT_SDC=$(FUNC_SDC) LAYOUT_SETTINGS=$(SRAM6_SETTINGS) \
  LAYOUT_SETTINGS_FILES="$(SRAM6_SETTINGS_FILES)" VIEW_CHECK_PERIOD=1250 VIEW_CHECK_REFERENCE=$(COMPACT_VIEWS_DIR) \
  VIEW_CHECK_OUTLINE="$(COMPACT_OUTLINE)" VIEW_CHECK_CLOCK_ARCS=$(COMPACT_VIEWS_DIR) \
  VIEW_CHECK_SETTINGS="flow/phmm_engine/lp.tcl flow/phmm_engine/compact.tcl flow/phmm_engine/sram6.tcl $(SRAM6_SETTINGS)" \
  MACRO_LIBS="$(MACRO_LIBS) $(SRAM6_MACRO_LIB)" \
  MACRO_LEFS="$(MACRO_LEFS) $(SRAM6_MACRO_LEF)" MACROS="$(SRAM6_MACRO_MASTERS)" \
  MACRO_MODELS="$(SRAM6_MODELS)" SIM_RTL="$(SRAM6_SYNTH_RTL) $(SRAM6_MODELS)" \
  LAYOUT_THREADS=$(SRAM6_THREADS) DESIGN=$(SRAM6_DESIGN) CONFIG=$(SRAM6_CONFIG) \
  SIGNOFF_OUT=$(SRAM6_SIGNOFF_OUT) SIGNOFF_RUN="$(SRAM6_SIGNOFF)" CHECK_SDC=$(FUNC_SDC) \
  CHECK_INPUTS_ONE_BY_ONE=$(SRAM6_INPUTS_ONE_BY_ONE) CHECK_MACRO_MASTERS="$(SRAM6_MACRO_MASTERS)" CHECK_MACRO_COUNT=6 \
  CHECKS_DIR=$(SRAM6_VARIANT_DIR)/checks PE_TABLE_DOC=$(SRAM6_LAYOUT_DIR)/reports/timing_pe.rst SIGNOFF_SELFTESTS= \
  FLOORPLAN_SETTINGS="flow/phmm_engine/lp.tcl flow/phmm_engine/compact.tcl flow/phmm_engine/sram6.tcl $(SRAM6_SETTINGS)"

sram6-floorplan: $(SRAM6_NETLIST)
	@$(sram6_make) floorplan

sram6-place: $(SRAM6_NETLIST)
	@$(sram6_make) place place-picture

sram6-clock: $(SRAM6_NETLIST)
	@$(sram6_make) clock

sram6-route: $(SRAM6_NETLIST)
	@$(sram6_make) route

sram6-layout: $(SRAM6_NETLIST)
	@$(sram6_make) signoff-layout views overview $(SRAM6_LAYOUT_DIR)/phmm_engine_10_final.png

sram6-floorplan-check: sram6-place
	@$(sram6_make) floorplan-check

# the placed netlist proved equal to the patched RTL
sram6-place-eq: sram6-place
	$(MAKE) --no-print-directory eq DESIGN=$(SRAM6_DESIGN) EQ_HINTS=$(SRAM6_SYNTH_DIR)/stages \
	  NETLIST=$(SRAM6_LAYOUT_DIR)/6_place.v EQ_NAME=$(SRAM6_VARIANT)_placed MACRO_LIBS="$(MACRO_LIBS) $(SRAM6_MACRO_LIB)"

# release 1.5's final layout and views are the frozen start and the views' reference
sram6-signoff: sram6-layout compact-layout
	$(SRAM6_SIGNOFF) $(SIGNOFF_FLAGS) --out $(SRAM6_SIGNOFF_OUT)
	@$(MAKE) --no-print-directory sram6-checks

# release 1.5's own checks on the layout: release 1.0's set, the path classes at SS and FF, the spare
# cells, and the views' pins against release 1.5's by name, layer and place
sram6-checks:
	@status=0; \
	$(sram6_make) signoff-checks RUN_NAME="$(RUN_NAME)" || status=1; \
	for corner in SS FF; do spef=$$([ $$corner = SS ] && echo slow || echo fast); \
	  $(sram6_make) path-classes CHECK_CORNER=$$corner CHECK_DEF=$(SRAM6_LAYOUT_DIR)/phmm_engine.final.def \
	    CHECK_SPEF=$(SRAM6_VIEWS_DIR)/phmm_engine.$$spef.spef || status=1; \
	done; \
	$(sram6_make) spare-check spare-check-selftest SPARE_DEF=$(SRAM6_LAYOUT_DIR)/phmm_engine.final.def \
	  SPARE_REPORT_DIR=$(SRAM6_LAYOUT_DIR)/reports/spares || status=1; \
	$(sram6_make) view-reference-selftest || status=1; \
	exit $$status

# the clock tree's insertion and skew by the project's script, at SS and FF
sram6-clock-tree:
	@$(sram6_make) clock-tree CHECK_DEF=$(SRAM6_LAYOUT_DIR)/phmm_engine.final.def \
	  CHECK_NETLIST=$(SRAM6_LAYOUT_DIR)/phmm_engine.final.v CHECK_SPEF=$(SRAM6_VIEWS_DIR)/phmm_engine.slow.spef

sram6-release: sram6-layout compact-layout
	$(SRAM6_SIGNOFF) --release --out build/signoff/release_$(SRAM6_VARIANT)

# the floorplan check must reject trial Y4, whose 20 um channel holds both banks' wrappers below
# 20 um (design review B1), for its wrapper region, and pass the released arrangement
SRAM6_CHECK_TEST_DIR = build/sram6_y4/layout/reports
sram6-floorplan-check-test: sram6-place
	@$(MAKE) --no-print-directory sram6-place SRAM6_VARIANT=sram6_y4 SRAM6_THREADS=4
	@mkdir -p $(SRAM6_CHECK_TEST_DIR)
	@if $(FLOORPLAN_CHECK) $(addprefix --settings ,flow/phmm_engine/lp.tcl flow/phmm_engine/compact.tcl \
	  flow/phmm_engine/sram6.tcl flow/phmm_engine/sram6_y3.tcl flow/phmm_engine/sram6_y4.tcl) \
	  --floorplan build/sram6_y4/layout/1_floorplan.def build/sram6_y4/layout/6_place.def \
	  > $(SRAM6_CHECK_TEST_DIR)/floorplan_s3f20.rpt 2>&1; then \
	  echo "FAIL the floorplan check accepted both banks' wrappers in a 20 um channel below 20 um"; exit 1; fi
	@$(call expect,^FAIL region_density: .*over the limit: .*wrapper region,$(SRAM6_CHECK_TEST_DIR)/floorplan_s3f20.rpt,the wrapper region's density went unseen)
	@echo "sram6 floorplan check selftest: pass"

# release 1.6 through placement, its constraints on what that placed, the proof of the placed netlist
# against the patched RTL, the floorplan check and its self-test, and the own tests of the new code
ci-sram6: sram6-place
	$(MAKE) --no-print-directory early CONFIG=$(SRAM6_CONFIG) EARLY=$(SRAM6_LAYOUT_DIR)/6_place.def \
	  EARLY_OUT=build/ci/sram6_early
	$(MAKE) --no-print-directory sram6-place-eq
	@$(sram6_make) floorplan-check
	@$(MAKE) --no-print-directory sram6-floorplan-check-test

clean-sram6:
	rm -rf $(SRAM6_DIR)

.PHONY: sram6-source sram6-bench sram6-synth sram6-eq sram6-function sram6-mutants clean-sram6 \
  sram6-floorplan sram6-place sram6-clock sram6-route sram6-layout sram6-floorplan-check sram6-place-eq \
  sram6-signoff sram6-checks sram6-clock-tree sram6-release \
  sram6-floorplan-check-test ci-sram6

.DEFAULT_GOAL := $(sram6_default_goal)
