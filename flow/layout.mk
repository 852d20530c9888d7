# the including makefile keeps its own default goal
layout_default_goal := $(.DEFAULT_GOAL)

LAYOUT_DIR := build/layout
LAYOUT_NETLIST ?= build/synth/phmm_engine.v
LAYOUT_SDC ?= constraints/phmm_engine.func.sdc
LAYOUT_SHIFT_SDC ?= constraints/phmm_engine.shift.sdc
LAYOUT_THREADS ?= 8
LAYOUT_SCRIPTS := flow/phmm_engine
# a grade's own settings, read after the common ones
LAYOUT_SETTINGS ?=
LAYOUT_SETTINGS_FILES ?=
LAYOUT_COMMON := $(LAYOUT_SCRIPTS)/setup.tcl flow/lib/design.tcl flow/lib/checks.tcl flow/lib/scan.tcl $(LAYOUT_SDC) \
  $(LAYOUT_SETTINGS) $(LAYOUT_SETTINGS_FILES)

FLOORPLAN_DEF := $(LAYOUT_DIR)/1_floorplan.def
PLACED_DEF := $(LAYOUT_DIR)/6_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/6_place.v
PLACED_PICTURE := $(LAYOUT_DIR)/phmm_engine_6_place.png
LAYOUT_CLOSING := $(LAYOUT_COMMON) $(LAYOUT_SHIFT_SDC) $(LAYOUT_SCRIPTS)/setup_closing.tcl flow/lib/corners.tcl

FINAL_DEF := $(LAYOUT_DIR)/phmm_engine.final.def
FINAL_NETLIST := $(LAYOUT_DIR)/phmm_engine.final.v
FINAL_GDS := $(LAYOUT_DIR)/phmm_engine.final.gds
ROUTED_PICTURE := $(LAYOUT_DIR)/phmm_engine_10_final.png
OVERVIEW_PICTURE := $(LAYOUT_DIR)/phmm_engine_overview.png
VIEWS_DIR := build/views
CORNERS := slow fast

layout_environment = LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) SYNTH_NETLIST=$(abspath $(LAYOUT_NETLIST)) \
  FUNC_SDC=$(abspath $(LAYOUT_SDC)) SHIFT_SDC=$(abspath $(LAYOUT_SHIFT_SDC)) LAYOUT_THREADS=$(LAYOUT_THREADS) \
  LAYOUT_SETTINGS=$(if $(LAYOUT_SETTINGS),$(abspath $(LAYOUT_SETTINGS))) \
  TIMER_HOOK=$(if $(TIMER_HOOK),$(abspath $(TIMER_HOOK)))

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/3_pdn.odb
global-place: $(LAYOUT_DIR)/4_global_place.odb
place: $(LAYOUT_DIR)/6_place.odb
clock: $(LAYOUT_DIR)/7_clock.odb
route: $(LAYOUT_DIR)/8_route.odb
eco: $(LAYOUT_DIR)/9_eco.odb
final: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS) $(ROUTED_PICTURE) $(OVERVIEW_PICTURE)
signoff-layout: $(FINAL_DEF) $(FINAL_GDS)
place-picture: $(PLACED_PICTURE)

# a stage reruns when the content of its inputs changes: the stamp of their
# hashes is rewritten only then, so its date moves only then
$(LAYOUT_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(LAYOUT_DIR)/1_floorplan.inputs: $(LAYOUT_NETLIST) $(LAYOUT_SCRIPTS)/floorplan.tcl $(LAYOUT_COMMON)
$(LAYOUT_DIR)/2_scan_swap.inputs: $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_SCRIPTS)/scan_swap.tcl $(LAYOUT_COMMON)
$(LAYOUT_DIR)/3_pdn.inputs: $(LAYOUT_DIR)/2_scan_swap.odb $(LAYOUT_SCRIPTS)/pdn.tcl $(LAYOUT_COMMON)
$(LAYOUT_DIR)/4_global_place.inputs: $(LAYOUT_DIR)/3_pdn.odb $(LAYOUT_SCRIPTS)/global_place.tcl $(LAYOUT_COMMON)
$(LAYOUT_DIR)/5_scan_stitch.inputs: $(LAYOUT_DIR)/4_global_place.odb $(LAYOUT_SCRIPTS)/scan_stitch.tcl $(LAYOUT_COMMON)
$(LAYOUT_DIR)/6_place.inputs: $(LAYOUT_DIR)/5_scan_stitch.odb $(LAYOUT_SCRIPTS)/place.tcl $(LAYOUT_COMMON)
$(LAYOUT_DIR)/7_clock.inputs: $(LAYOUT_DIR)/6_place.odb $(LAYOUT_SCRIPTS)/clock.tcl $(LAYOUT_CLOSING)
$(LAYOUT_DIR)/8_route.inputs: $(LAYOUT_DIR)/7_clock.odb $(LAYOUT_SCRIPTS)/route.tcl $(LAYOUT_CLOSING)
$(LAYOUT_DIR)/9_eco.inputs: $(LAYOUT_DIR)/8_route.odb $(LAYOUT_DIR)/8_route.spef $(LAYOUT_SCRIPTS)/eco.tcl $(LAYOUT_CLOSING)
$(LAYOUT_DIR)/10_final.inputs: $(LAYOUT_DIR)/9_eco.odb $(LAYOUT_DIR)/9_eco.spef $(LAYOUT_SCRIPTS)/final.tcl $(LAYOUT_CLOSING)

# the script of stage N_name is name.tcl; each stage writes its database, DEF
# and netlist last, so a failed stage leaves no new result
$(LAYOUT_DIR)/%.odb: $(LAYOUT_DIR)/%.inputs
	@test -n "$(PNR_TOOL)" || { echo "PNR_TOOL is not set: tools/tools.mk names the router"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout stage $*"
	@start=$$(date +%s); \
	$(layout_environment) $(PNR_TOOL) -exit $(LAYOUT_SCRIPTS)/$(patsubst $(firstword $(subst _, ,$*))_%,%,$*).tcl \
	  > $(LAYOUT_DIR)/logs/$*.log 2>&1 || { tail -40 $(LAYOUT_DIR)/logs/$*.log; exit 1; }; \
	echo "layout stage $* took $$(( $$(date +%s) - start )) s"

# routed stages are extracted by the open tool, with sign-off's rules and cut
# resistances, because the router's extraction reads more capacitance
$(LAYOUT_DIR)/%.spef: $(LAYOUT_DIR)/%.odb $(LAYOUT_SCRIPTS)/extract.tcl $(LAYOUT_CLOSING)
	@test -n "$(OPENROAD)" || { echo "OPENROAD is not set: tools/tools.mk names the open layout tool"; exit 1; }
	@echo "extraction of $*"
	@$(layout_environment) EXTRACT_STAGE=$* $(OPENROAD) -threads $(LAYOUT_THREADS) -exit -no_init $(LAYOUT_SCRIPTS)/extract.tcl \
	  > $(LAYOUT_DIR)/logs/extract_$*.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/extract_$*.log; exit 1; }

$(FLOORPLAN_DEF): $(LAYOUT_DIR)/1_floorplan.odb ;
$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/6_place.odb ;

# pictures
layout_picture = $(layout_environment) PICTURE_STAGE=$(1) PICTURE_RESOLUTION=$(2) QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -exit -no_init flow/lib/picture.tcl > $(LAYOUT_DIR)/logs/picture_$(1).log 2>&1 \
  || { tail -20 $(LAYOUT_DIR)/logs/picture_$(1).log; exit 1; }

$(PLACED_PICTURE): $(PLACED_DEF) flow/lib/picture.tcl
	@test -n "$(OPENROAD)" || { echo "OPENROAD is not set: tools/tools.mk names the open layout tool"; exit 1; }
	@echo "layout picture $@"
	@$(call layout_picture,6_place,0.1)

$(ROUTED_PICTURE): $(LAYOUT_DIR)/10_final.def flow/lib/picture.tcl
	@test -n "$(OPENROAD)" || { echo "OPENROAD is not set: tools/tools.mk names the open layout tool"; exit 1; }
	@echo "layout picture $@"
	@$(call layout_picture,10_final,0.3)

overview: $(OVERVIEW_PICTURE)

$(OVERVIEW_PICTURE): $(FLOORPLAN_DEF) flow/lib/overview.py
	@echo "overview picture $@"
	@$(STREAM_PYTHON) flow/lib/overview.py --def $(FLOORPLAN_DEF) $(addprefix --lef ,$(MACRO_LEFS)) --out $@

# the final stage also writes the parasitics of each corner, the constraints
# as the timer read them, and the netlist without fill and taps
$(LAYOUT_DIR)/10_final.def $(LAYOUT_DIR)/10_final.v: $(LAYOUT_DIR)/10_final.odb ;

$(FINAL_DEF): $(LAYOUT_DIR)/10_final.def
	cp $< $@

$(FINAL_NETLIST): $(LAYOUT_DIR)/10_final.odb ;

# the gds is streamed by klayout from the final def, with the kit's cell
# layouts and the platform's layer map, and the srams, which have no layout,
# stay black boxes
ASAP7_GDS := $(FLOW_HOME)/platforms/asap7/gds
STREAM_PYTHON ?= $(or $(PYTHON_EXE),python3)
STREAM_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)

$(FINAL_GDS): $(FINAL_DEF) flow/lib/stream.py
	@echo "stream $@"
	@$(STREAM_PYTHON) flow/lib/stream.py --def $(FINAL_DEF) --top phmm_engine \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(addprefix --lef ,$(STREAM_LEFS)) \
	  $(foreach vt,L R SL,--gds $(ASAP7_GDS)/asap7sc7p5t_28_$(vt)_220121a.gds) --allow-empty 'fakeram*' \
	  --out $@.new > $(LAYOUT_DIR)/logs/stream.log 2>&1 || { cat $(LAYOUT_DIR)/logs/stream.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $(LAYOUT_DIR)/logs/stream.log

# hand-off views: the timing models are written one corner a session, from a
# copy of the constraints without the outside driving cell, which would
# otherwise be counted into every arc. The constraints of both modes are
# written as the timer holds them after the clock tree, in a session that
# loads the final stage as the final stage does (both corners and modes);
# phmm_engine.sdc is the functional one under its former name. The views come
# from the final stage's database, whose name VIEWS_STAGE follows.
VIEWS_STAGE := 10_final
VIEWS_DB := $(LAYOUT_DIR)/$(VIEWS_STAGE).odb
VIEWS := $(VIEWS_DIR)/phmm_engine.gds $(VIEWS_DIR)/phmm_engine.lef $(VIEWS_DIR)/phmm_engine.v \
  $(VIEWS_DIR)/phmm_engine.sdc $(VIEWS_DIR)/phmm_engine.func.sdc $(VIEWS_DIR)/phmm_engine.shift.sdc \
  $(foreach corner,$(CORNERS),$(VIEWS_DIR)/phmm_engine.$(corner).lib $(VIEWS_DIR)/phmm_engine.$(corner).spef)

views: $(VIEWS)

$(VIEWS_DIR)/phmm_engine.views.sdc: $(LAYOUT_SDC)
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell/d' $< > $@

$(VIEWS_DIR)/phmm_engine.%.lib: $(VIEWS_DB) $(VIEWS_DIR)/phmm_engine.views.sdc $(LAYOUT_SCRIPTS)/views.tcl $(LAYOUT_CLOSING)
	@echo "timing view $@"
	@$(layout_environment) FUNC_SDC=$(abspath $(VIEWS_DIR)/phmm_engine.views.sdc) VIEW_CORNER=$* VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	  VIEWS_STAGE=$(VIEWS_STAGE) $(PNR_TOOL) -exit $(LAYOUT_SCRIPTS)/views.tcl > $(LAYOUT_DIR)/logs/views_$*.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/logs/views_$*.log; exit 1; }

$(VIEWS_DIR)/phmm_engine.lef: $(VIEWS_DIR)/phmm_engine.$(firstword $(CORNERS)).lib ;

# both modes in one session, so the shift file comes with the functional one
$(VIEWS_DIR)/phmm_engine.func.sdc: $(VIEWS_DB) $(LAYOUT_SCRIPTS)/views.tcl $(LAYOUT_CLOSING)
	@mkdir -p $(@D)
	@echo "constraints views $@ $(VIEWS_DIR)/phmm_engine.shift.sdc"
	@$(layout_environment) VIEW_KIND=constraints VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_STAGE=$(VIEWS_STAGE) \
	  $(PNR_TOOL) -exit $(LAYOUT_SCRIPTS)/views.tcl > $(LAYOUT_DIR)/logs/views_constraints.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/logs/views_constraints.log; exit 1; }

$(VIEWS_DIR)/phmm_engine.shift.sdc: $(VIEWS_DIR)/phmm_engine.func.sdc ;

$(VIEWS_DIR)/phmm_engine.sdc: $(VIEWS_DIR)/phmm_engine.func.sdc
	cp $< $@

$(VIEWS_DIR)/phmm_engine.%.spef: $(VIEWS_DB)
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/phmm_engine.$*.spef $@

$(VIEWS_DIR)/phmm_engine.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/phmm_engine.v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# floorplan and scan targets of the placed design
# a release's own settings files, read after setup.tcl in this order
FLOORPLAN_SETTINGS ?=
FLOORPLAN_CHECK = python3 checks/check_floorplan.py --settings $(LAYOUT_SCRIPTS)/setup.tcl \
  $(addprefix --settings ,$(FLOORPLAN_SETTINGS)) --lef-dir $(FLOW_HOME)/platforms/asap7/lef

floorplan-check: $(PLACED_DEF) $(FLOORPLAN_DEF)
	@mkdir -p $(LAYOUT_DIR)/reports
	@$(FLOORPLAN_CHECK) --floorplan $(FLOORPLAN_DEF) $(PLACED_DEF) > $(LAYOUT_DIR)/reports/floorplan_check.rpt; \
	status=$$?; cat $(LAYOUT_DIR)/reports/floorplan_check.rpt; exit $$status

# the check must reject a small hand-written DEF, with every listed failure
floorplan-check-test:
	@mkdir -p $(LAYOUT_DIR)/reports
	@if $(FLOORPLAN_CHECK) tests/cases/floorplan_bad/placed.def > $(LAYOUT_DIR)/reports/floorplan_bad.rpt; then \
	  echo "floorplan check accepted tests/cases/floorplan_bad"; exit 1; fi
	@status=0; while read -r expected; do \
	  grep -qF "$$expected" $(LAYOUT_DIR)/reports/floorplan_bad.rpt || { echo "missing: $$expected"; status=1; }; \
	done < tests/cases/floorplan_bad/expected.txt; \
	if [ $$status -eq 0 ]; then echo "floorplan check rejects tests/cases/floorplan_bad as expected"; fi; exit $$status

clean-layout:
	rm -rf $(LAYOUT_DIR)/*.odb $(LAYOUT_DIR)/*.def $(LAYOUT_DIR)/*.v $(LAYOUT_DIR)/*.inputs \
	  $(LAYOUT_DIR)/*.png $(LAYOUT_DIR)/*.gds $(LAYOUT_DIR)/*.spef $(LAYOUT_DIR)/*.sdc $(LAYOUT_DIR)/*.guide \
	  $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports $(VIEWS_DIR)

FORCE:

.PHONY: floorplan pdn global-place place clock route eco final overview signoff-layout views place-picture floorplan-check floorplan-check-test clean-layout FORCE

.DEFAULT_GOAL := $(layout_default_goal)
