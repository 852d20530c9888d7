# the flow's own power estimate of a layout stage, to judge ideas before sign-off: the released workload
# runs on that stage's netlist, and its activity, the stage's parasitics and the typical corner give the
# power by group (checks/power_estimate.tcl). Stages from the clock tree on are timed with propagated
# clocks; a stage before it has an ideal clock and no tree, so only those from 7_clock on judge clock and
# hold ideas.
# the including makefile keeps its own default goal
power_estimate_default_goal := $(.DEFAULT_GOAL)

ESTIMATE_STAGE ?= 7_clock
# the typical corner is the sign-off command's power corner; SS gives the leakage where Vt counts
ESTIMATE_CORNER ?= TT
ESTIMATE_DIR = $(LAYOUT_DIR)/power/$(ESTIMATE_STAGE)$(if $(filter-out TT,$(ESTIMATE_CORNER)),_$(ESTIMATE_CORNER))
ESTIMATE_NETLIST = $(LAYOUT_DIR)/$(ESTIMATE_STAGE).v
ESTIMATE_DEF = $(LAYOUT_DIR)/$(ESTIMATE_STAGE).def
ESTIMATE_NUMBER = $(firstword $(subst _, ,$(ESTIMATE_STAGE)))
# extracted parasitics where the stage is routed: its own from 8_route on, the final stage's slow file
ESTIMATE_SPEF = $(if $(filter 10_final,$(ESTIMATE_STAGE)),$(LAYOUT_DIR)/phmm_engine.slow.spef,$(if \
  $(filter 8 9,$(ESTIMATE_NUMBER)),$(LAYOUT_DIR)/$(ESTIMATE_STAGE).spef,none))
ESTIMATE_PROPAGATED = $(if $(filter 7 8 9 10,$(ESTIMATE_NUMBER)),1,0)
ESTIMATE_BENCH = $(call design," ".join(d["bench"]["files"]))
ESTIMATE_MACRO_MODELS = $(call design," ".join(f for m in d["macros"] for f in m["model"]))
ESTIMATE_PERIOD_NS = $(call design,d["clocks"][0]["period_ns"])

power-estimate:
	@$(call need,$(ESTIMATE_NETLIST))
	@$(call need,$(ESTIMATE_DEF))
	@test "$(ESTIMATE_SPEF)" = none || $(call need,$(ESTIMATE_SPEF))
	@test -n "$(ESTIMATE_BENCH)" || { echo "FAIL no bench in $(DESIGN)"; exit 1; }
	@rm -rf $(ESTIMATE_DIR) && mkdir -p $(ESTIMATE_DIR)
	@cp $(ESTIMATE_NETLIST) $(ESTIMATE_DIR)/netlist.v
	@$(call cell_models,$(ESTIMATE_DIR)/netlist.v,$(ESTIMATE_DIR))
	@echo "workload on the netlist of $(ESTIMATE_STAGE)"
	@$(call sim_activity,$(BENCH_TOP),$(ESTIMATE_DIR)/cells.v $(ESTIMATE_MACRO_MODELS) $(ESTIMATE_DIR)/netlist.v \
	  $(ESTIMATE_BENCH) +test=workload +period_ns=$(ESTIMATE_PERIOD_NS),$(ESTIMATE_DIR),$(TOP),$(ESTIMATE_DIR)/workload.vcd) \
	  < /dev/null > $(ESTIMATE_DIR)/workload.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(ESTIMATE_DIR)/workload.log; then \
	  tail -5 $(ESTIMATE_DIR)/workload.log; echo "FAIL the workload did not pass on $(ESTIMATE_NETLIST)"; \
	  rm -f $(ESTIMATE_DIR)/workload.vcd; exit 1; fi
	@echo "power estimate of $(ESTIMATE_STAGE) at $(ESTIMATE_CORNER)"
	@CHECK_DEF=$(ESTIMATE_DEF) CHECK_SDC=$(CHECK_SDC) CHECK_CORNER=$(ESTIMATE_CORNER) CHECK_SPEF=$(ESTIMATE_SPEF) \
	  CHECK_REPORT=$(ESTIMATE_DIR)/estimate.rpt CHECK_VCD=$(ESTIMATE_DIR)/workload.vcd CHECK_STAGE=$(ESTIMATE_STAGE) \
	  CHECK_PROPAGATED=$(ESTIMATE_PROPAGATED) $(OPENROAD) -threads $(THREADS) -exit -no_init checks/power_estimate.tcl \
	  > $(ESTIMATE_DIR)/estimate.log 2>&1; status=$$?; rm -f $(ESTIMATE_DIR)/workload.vcd; \
	if [ $$status -ne 0 ] || ! grep -q "^ESTIMATE DONE" $(ESTIMATE_DIR)/estimate.rpt 2>/dev/null; then \
	  tail -20 $(ESTIMATE_DIR)/estimate.log; echo "FAIL no estimate of $(ESTIMATE_STAGE)"; exit 1; fi
	@cat $(ESTIMATE_DIR)/estimate.rpt

.PHONY: power-estimate

.DEFAULT_GOAL := $(power_estimate_default_goal)
