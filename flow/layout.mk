# the including makefile keeps its own default goal
layout_default_goal := $(.DEFAULT_GOAL)

LAYOUT_DIR := build/layout
LAYOUT_NETLIST ?= build/synth/phmm_engine.v
LAYOUT_SDC ?= constraints/phmm_engine.func.sdc
LAYOUT_THREADS ?= 8
LAYOUT_SCRIPTS := flow/phmm_engine
LAYOUT_COMMON := $(LAYOUT_SCRIPTS)/setup.tcl flow/lib/design.tcl flow/lib/checks.tcl flow/lib/scan.tcl $(LAYOUT_SDC)

FLOORPLAN_DEF := $(LAYOUT_DIR)/1_floorplan.def
PLACED_DEF := $(LAYOUT_DIR)/6_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/6_place.v
PLACED_PICTURE := $(LAYOUT_DIR)/phmm_engine_6_place.png

layout_environment = LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) SYNTH_NETLIST=$(abspath $(LAYOUT_NETLIST)) \
  FUNC_SDC=$(abspath $(LAYOUT_SDC)) LAYOUT_THREADS=$(LAYOUT_THREADS)

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/3_pdn.odb
global-place: $(LAYOUT_DIR)/4_global_place.odb
place: $(LAYOUT_DIR)/6_place.odb
place-picture: $(PLACED_PICTURE)

# a stage reruns when the content of its inputs changes: the stamp of their
# hashes is rewritten only then, so its date moves only then
$(LAYOUT_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/1_floorplan.inputs: $(LAYOUT_NETLIST) $(LAYOUT_SCRIPTS)/floorplan.tcl $(LAYOUT_COMMON)
$(LAYOUT_DIR)/2_scan_swap.inputs: $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_SCRIPTS)/scan_swap.tcl $(LAYOUT_COMMON)
$(LAYOUT_DIR)/3_pdn.inputs: $(LAYOUT_DIR)/2_scan_swap.odb $(LAYOUT_SCRIPTS)/pdn.tcl $(LAYOUT_COMMON)
$(LAYOUT_DIR)/4_global_place.inputs: $(LAYOUT_DIR)/3_pdn.odb $(LAYOUT_SCRIPTS)/global_place.tcl $(LAYOUT_COMMON)
$(LAYOUT_DIR)/5_scan_stitch.inputs: $(LAYOUT_DIR)/4_global_place.odb $(LAYOUT_SCRIPTS)/scan_stitch.tcl $(LAYOUT_COMMON)
$(LAYOUT_DIR)/6_place.inputs: $(LAYOUT_DIR)/5_scan_stitch.odb $(LAYOUT_SCRIPTS)/place.tcl $(LAYOUT_COMMON)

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

$(FLOORPLAN_DEF): $(LAYOUT_DIR)/1_floorplan.odb ;
$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/6_place.odb ;

$(PLACED_PICTURE): $(PLACED_DEF) flow/lib/picture.tcl
	@test -n "$(OPENROAD)" || { echo "OPENROAD is not set: tools/tools.mk names the open layout tool"; exit 1; }
	@echo "layout picture $@"
	@$(layout_environment) PICTURE_STAGE=6_place QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/lib/picture.tcl \
	  > $(LAYOUT_DIR)/logs/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

# floorplan and scan targets of the placed design
FLOORPLAN_CHECK = python3 checks/check_floorplan.py --settings $(LAYOUT_SCRIPTS)/setup.tcl \
  --lef-dir $(FLOW_HOME)/platforms/asap7/lef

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
	  $(LAYOUT_DIR)/*.png $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports

FORCE:

.PHONY: floorplan pdn global-place place place-picture floorplan-check floorplan-check-test clean-layout FORCE

.DEFAULT_GOAL := $(layout_default_goal)
