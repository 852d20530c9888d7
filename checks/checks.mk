# the including makefile keeps its own default goal
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS_DIR := build/checks
CHECK_NETLIST ?= build/layout/6_place.v
CHECK_DEF ?= build/layout/6_place.def
CHECK_SDC ?= constraints/phmm_engine.func.sdc
CHECK_SPEF ?=
CHECK_LIBS = $(call cell_libs,LVT SLVT RVT)
MACRO_MODELS = $(wildcard rtl/models/*.sv)

# the checks never rebuild the layout they judge, and fail without it
need = test -f $(1) || { echo "FAIL $(1) not found"; exit 1; }

# a self-test passes only with the failure it provoked in the report
expect = line=$$(grep -m1 -e '$(1)' $(2)) || { echo "FAIL $(3)"; exit 1; }; echo "  caught: $$line"

checks: scan-shift power-up power-up-netlist vt-share pe-timing clock-tree
checks-selftest: scan-shift-selftest power-up-selftest vt-share-selftest pe-timing-selftest clock-tree-selftest \
  correlation-selftest shift-timing-selftest

# scan shift, which traces the chains and then shifts a pattern through all eight at 100 MHz
SCAN_DIR := $(CHECKS_DIR)/scan

cell_models = python3 checks/cell_models.py --netlist $(1) --liberty $(CHECK_LIBS) --macro $(MACROS) \
  --output $(2)/cells.v > $(2)/models.log || { cat $(2)/models.log; exit 1; }

scan_shift = rm -rf $(2) && mkdir -p $(2) && cp $(1) $(2)/netlist.v || exit 1; \
  $(call cell_models,$(2)/netlist.v,$(2)); \
  python3 checks/scan_shift.py trace --netlist $(2)/netlist.v --liberty $(CHECK_LIBS) --macro $(MACROS) \
    --expected $(2)/chains.mem > $(2)/trace.rpt; trace=$$?; cat $(2)/trace.rpt; \
  test -s $(2)/chains.mem || { echo "FAIL no chain table"; exit 1; }; \
  $(call sim_run,scan_shift_tb,$(2)/cells.v $(MACRO_MODELS) $(2)/netlist.v tb/scan_shift_tb.sv \
    +chains=$(2)/chains.mem,$(2),1ns/1ps) < /dev/null > $(2)/sim.log 2>&1; simulation=$$?; \
  python3 checks/scan_shift.py verdict --expected $(2)/chains.mem --log $(2)/sim.log > $(2)/shift.rpt; \
  status=$$?; cat $(2)/shift.rpt; \
  if [ $$simulation -ne 0 ]; then echo "FAIL the simulation exited with $$simulation ($(2)/sim.log)"; status=1; fi; \
  if [ $$trace -ne 0 ]; then status=1; fi; \
  if [ $$status -eq 0 ]; then echo "scan shift: pass"; else echo "scan shift: FAIL"; fi; exit $$status

scan-shift:
	@$(call need,$(CHECK_NETLIST))
	@$(call scan_shift,$(CHECK_NETLIST),$(SCAN_DIR)/placed)

# one scan flop with its scan input tied off breaks its chain, and one with its enable tied off
# keeps the chain whole on paper but loads functional data during the shift
SCAN_BREAK := gen_pe\[3\].*shadow
SCAN_STICK := u_stream_loader\..*_q

scan-shift-selftest:
	@$(call need,$(CHECK_NETLIST))
	@mkdir -p $(SCAN_DIR)
	@python3 checks/mutate_netlist.py $(CHECK_NETLIST) $(SCAN_DIR)/broken.v --tie '$(SCAN_BREAK)' SI "1'b0"
	@if ( $(call scan_shift,$(SCAN_DIR)/broken.v,$(SCAN_DIR)/broken) ) > $(SCAN_DIR)/broken.log 2>&1; then \
	  echo "FAIL scan shift passed a broken chain"; exit 1; fi
	@$(call expect,broken after,$(SCAN_DIR)/broken/trace.rpt,the trace missed the break)
	@$(call expect,FAIL chain .* pattern,$(SCAN_DIR)/broken/shift.rpt,the shift missed the break)
	@python3 checks/mutate_netlist.py $(CHECK_NETLIST) $(SCAN_DIR)/stuck.v --tie '$(SCAN_STICK)' SE "1'b0"
	@if ( $(call scan_shift,$(SCAN_DIR)/stuck.v,$(SCAN_DIR)/stuck) ) > $(SCAN_DIR)/stuck.log 2>&1; then \
	  echo "FAIL scan shift passed a flop that never shifts"; exit 1; fi
	@$(call expect,FAIL chain .* pattern,$(SCAN_DIR)/stuck/shift.rpt,the shift missed the stuck flop)
	@echo "scan shift selftest: pass"

# power-up in four states, on the RTL and on a netlist. The second run (+minimum, minimum.log) holds rst_n
# for four cycles only, and repeats that power-up from the states that traffic and the divider phase leave.
POWER_UP_DIR := $(CHECKS_DIR)/power_up
POWER_UP_NETLIST ?= $(SYNTH_NETLIST)
POWER_UP_TB ?= tb/power_up_tb.sv
POWER_UP_NETLIST_DIR = $(POWER_UP_DIR)/$(basename $(notdir $(POWER_UP_NETLIST)))

power_up_run = $(call sim_run,power_up_tb,$(1) $(POWER_UP_TB) $(3),$(2),1ns/1ps) < /dev/null > $(2)/$(4).log 2>&1; \
  simulation=$$?; \
  grep -E "known from|^read|resets released|power-up from|power-up FAIL|POWER UP" $(2)/$(4).log | head -80; \
  if [ $$simulation -eq 0 ] && grep -q "^POWER UP PASS" $(2)/$(4).log && ! grep -q "power-up FAIL" $(2)/$(4).log; \
  then echo "power-up $(4): pass"; else echo "power-up $(4): FAIL ($(2)/$(4).log)"; status=1; fi

power_up = rm -rf $(2) && mkdir -p $(2); status=0; \
  $(call power_up_run,$(1),$(2),,sim); \
  $(call power_up_run,$(1),$(2),+minimum,minimum); \
  if [ $$status -eq 0 ]; then echo "power-up: pass"; else echo "power-up: FAIL"; exit 1; fi

power-up:
	@$(call power_up,$(SIM_RTL),$(POWER_UP_DIR)/rtl)

power-up-netlist:
	@$(call need,$(POWER_UP_NETLIST))
	@rm -rf $(POWER_UP_NETLIST_DIR) && mkdir -p $(POWER_UP_NETLIST_DIR)
	@cp $(POWER_UP_NETLIST) $(POWER_UP_NETLIST_DIR)/netlist.v
	@$(call cell_models,$(POWER_UP_NETLIST_DIR)/netlist.v,$(POWER_UP_NETLIST_DIR))
	@$(call power_up,$(POWER_UP_NETLIST_DIR)/cells.v $(MACRO_MODELS) $(POWER_UP_NETLIST_DIR)/netlist.v,$(POWER_UP_NETLIST_DIR)/run)

# the read valid left out of the AXI4-Lite reset, and a divider whose enable never leaves x
POWER_UP_MUTANTS := $(POWER_UP_DIR)/mutants

power-up-selftest:
	@mkdir -p $(POWER_UP_MUTANTS)
	@sed '0,/rvalid_q <= 1.b0;/{/rvalid_q <= 1.b0;/d}' rtl/axil_regfile.sv > $(POWER_UP_MUTANTS)/axil_regfile.sv
	@sed 's/assign enable = phase_q2 & ~enable_q;/assign enable = phase_q2 ^ enable_q;/' rtl/clock_divider.sv \
	  > $(POWER_UP_MUTANTS)/clock_divider.sv
	@for unit in axil_regfile clock_divider; do \
	  if cmp -s rtl/$$unit.sv $(POWER_UP_MUTANTS)/$$unit.sv; then echo "FAIL the $$unit mutation did not apply"; exit 1; fi; \
	done
	@if ( $(call power_up,$(filter-out rtl/axil_regfile.sv,$(SIM_RTL)) $(POWER_UP_MUTANTS)/axil_regfile.sv,$(POWER_UP_MUTANTS)/reset) ) \
	  > $(POWER_UP_MUTANTS)/reset.log 2>&1; then echo "FAIL power-up passed a read valid without reset"; exit 1; fi
	@$(call expect,s_axil_rvalid is x after the resets,$(POWER_UP_MUTANTS)/reset.log,no x seen on rvalid)
	@if ( $(call power_up,$(filter-out rtl/clock_divider.sv,$(SIM_RTL)) $(POWER_UP_MUTANTS)/clock_divider.sv,$(POWER_UP_MUTANTS)/divider) ) \
	  > $(POWER_UP_MUTANTS)/divider.log 2>&1; then echo "FAIL power-up passed a divider stuck at x"; exit 1; fi
	@$(call expect,without a divided edge,$(POWER_UP_MUTANTS)/divider.log,the stuck divider went unseen)
	@echo "power-up selftest: pass"

# share of SLVT cells
VT_SHARE = python3 checks/vt_share.py --macro $(MACROS) --limit 28

vt-share:
	@$(call need,$(CHECK_DEF))
	@mkdir -p $(CHECKS_DIR)
	@$(VT_SHARE) $(CHECK_DEF) > $(CHECKS_DIR)/vt_share.rpt; status=$$?; cat $(CHECKS_DIR)/vt_share.rpt; exit $$status

vt-share-selftest:
	@mkdir -p $(CHECKS_DIR)/vt_share
	@if $(VT_SHARE) tests/cases/selftest/vt_share_over.def > $(CHECKS_DIR)/vt_share/over.rpt; then \
	  echo "FAIL vt share passed 4 SLVT cells in 9"; exit 1; fi
	@$(call expect,SLVT share 44.44% is over 28.0%,$(CHECKS_DIR)/vt_share/over.rpt,the share of 4 in 9 was not reported)
	@sed 's/COMPONENTS 12 ;/COMPONENTS 13 ;/' tests/cases/selftest/vt_share_over.def > $(CHECKS_DIR)/vt_share/short.def
	@if $(VT_SHARE) $(CHECKS_DIR)/vt_share/short.def > $(CHECKS_DIR)/vt_share/short.rpt; then \
	  echo "FAIL vt share passed a DEF with a component missing"; exit 1; fi
	@$(call expect,declares 13 components and lists 12,$(CHECKS_DIR)/vt_share/short.rpt,the missing component went unseen)
	@echo "vt share selftest: pass"

# timing sessions on a layout, one corner each
TIMING_DIR := $(CHECKS_DIR)/timing
CHECK_CORNER ?= SS
# the router's timer settings of the level's layout (inputs_one_by_one in its settings), which the
# check sessions take over, so that they time the layout as its flow did
CHECK_INPUTS_ONE_BY_ONE ?= 0
# the level's SRAM masters, where they differ from releases 1.0 to 1.5's
CHECK_MACRO_MASTERS ?=
CHECK_MACRO_COUNT ?=

layout_session = rm -f $(4).rpt $(4).log; CHECK_DEF=$(1) CHECK_SDC=$(2) CHECK_CORNER=$(3) CHECK_SPEF=$(CHECK_SPEF) CHECK_REPORT=$(4).rpt \
  SESSION_INPUTS_ONE_BY_ONE=$(CHECK_INPUTS_ONE_BY_ONE) CHECK_MACRO_MASTERS="$(CHECK_MACRO_MASTERS)" \
  CHECK_MACRO_COUNT=$(CHECK_MACRO_COUNT) TIMER_HOOK=$(if $(TIMER_HOOK),$(abspath $(TIMER_HOOK))) \
  $(5) $(PNR_TOOL) -threads $(THREADS) -exit $(6) > $(4).log 2>&1; status=$$?; \
  if [ -s $(4).rpt ]; then cat $(4).rpt; else grep -iE "error|fail" $(4).log | head -5; fi; \
  if [ $$status -ne 0 ]; then echo "FAIL $(notdir $(6)) exited with $$status ($(4).log)"; fi; exit $$status

pe-timing:
	@$(call need,$(CHECK_DEF))
	@mkdir -p $(TIMING_DIR)
	@$(call layout_session,$(CHECK_DEF),$(CHECK_SDC),$(CHECK_CORNER),$(TIMING_DIR)/pe_$(CHECK_CORNER),,checks/pe_timing.tcl)

# worst path of each class (delete loop, hop, srams, ports, register file, clock-gate enables, resets),
# setup at SS or hold at FF, for planning closure
path-classes:
	@$(call need,$(CHECK_DEF))
	@mkdir -p $(TIMING_DIR)
	@$(call layout_session,$(CHECK_DEF),$(CHECK_SDC),$(CHECK_CORNER),$(TIMING_DIR)/classes_$(CHECK_CORNER),,checks/path_classes.tcl)

# shift hold over every register, scan_en's paths and the clock gates' test enables, in the open timer,
# which leaves a register behind a clock gate untimed where its test enable is held at 1, as sign-off's does
SHIFT_SDC ?= constraints/phmm_engine.shift.sdc
SHIFT_SELFTEST_SDC := tests/cases/selftest/shift_scan_en_held.sdc

open_session = rm -f $(4).rpt $(4).log; CHECK_DEF=$(1) CHECK_SDC=$(2) CHECK_CORNER=$(3) CHECK_SPEF=$(CHECK_SPEF) CHECK_REPORT=$(4).rpt \
  SESSION_INPUTS_ONE_BY_ONE=0 CHECK_MACRO_MASTERS="$(CHECK_MACRO_MASTERS)" CHECK_MACRO_COUNT=$(CHECK_MACRO_COUNT) \
  $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit $(5) > $(4).log 2>&1; status=$$?; \
  if [ -s $(4).rpt ]; then cat $(4).rpt; else grep -iE "error|fail" $(4).log | head -5; fi; \
  if [ $$status -ne 0 ]; then echo "FAIL $(notdir $(5)) exited with $$status ($(4).log)"; fi; exit $$status

shift-timing:
	@$(call need,$(CHECK_DEF))
	@test -n "$(OPENROAD)" || { echo "FAIL OPENROAD is not set: tools/tools.mk names the open layout tool"; exit 1; }
	@mkdir -p $(TIMING_DIR)
	@$(call open_session,$(CHECK_DEF),$(SHIFT_SDC),FF,$(TIMING_DIR)/shift_FF,checks/shift_timing.tcl)

shift-timing-selftest:
	@$(call need,$(CHECK_DEF))
	@test -n "$(OPENROAD)" || { echo "FAIL OPENROAD is not set: tools/tools.mk names the open layout tool"; exit 1; }
	@mkdir -p $(TIMING_DIR)/selftest
	@if ( $(call open_session,$(CHECK_DEF),$(SHIFT_SELFTEST_SDC),FF,$(TIMING_DIR)/selftest/shift_held,checks/shift_timing.tcl) ) \
	  > /dev/null; then echo "FAIL shift timing passed with scan_en held at 1"; exit 1; fi
	@$(call expect,registers behind clock gates have no hold check,$(TIMING_DIR)/selftest/shift_held.rpt,the untimed registers went unseen)
	@echo "shift timing selftest: pass"

pe-timing-selftest:
	@$(call need,$(CHECK_DEF))
	@mkdir -p $(TIMING_DIR)/selftest
	@if ( $(call layout_session,$(CHECK_DEF),tests/cases/selftest/pe_timing_multicycle.sdc,FF,$(TIMING_DIR)/selftest/multicycle,,checks/pe_timing.tcl) ) \
	  > /dev/null; then echo "FAIL per-PE timing passed a multicycle path over the PEs"; exit 1; fi
	@$(call expect,PE 0 paths are covered by set_multicycle_path,$(TIMING_DIR)/selftest/multicycle.rpt,the multicycle path went unseen)
	@if ( $(call layout_session,$(CHECK_DEF),tests/cases/selftest/pe_timing_false_path.sdc,FF,$(TIMING_DIR)/selftest/false_path,,checks/pe_timing.tcl) ) \
	  > /dev/null; then echo "FAIL per-PE timing passed a PE without its delete loop"; exit 1; fi
	@$(call expect,PE 5 has no setup path in its delete loop,$(TIMING_DIR)/selftest/false_path.rpt,the missing row went unseen)
	@echo "per-PE timing selftest: pass"

# the delete loop of every PE at SS and FF, one session each, merged into a document
CHECK_SPEF_SS ?= $(CHECK_SPEF)
CHECK_SPEF_FF ?= $(CHECK_SPEF)
# written into the build, like the other layouts' tables; doc/timing_pe.rst is the committed copy of
# release 1.0's. Written into doc/, it changed a tracked file that the sources' copies of releases 1.1
# and 1.3 take in, so that a later run extracted and synthesized them again.
PE_TABLE_DOC ?= $(LAYOUT_DIR)/reports/timing_pe.rst
PE_TABLE_NOTES ?= doc/timing_pe_notes.rst.in
PE_TABLE_ORIGIN ?=
RUN_NAME ?=
# the commit checked out when the first make started, "-dirty" if a tracked file differed from it then.
# It is taken once and handed to every sub-make, since a run writes tracked files of its own
# (runs/signoff.csv by --record) before its later tables.
ifndef COMMIT
COMMIT := $(shell commit=$$(git rev-parse --short=7 HEAD); \
  if git status --porcelain --untracked-files=no | grep -q .; then commit=$$commit-dirty; fi; echo $$commit)
endif
export COMMIT

pe-table: pe-timing-selftest
	@$(call need,$(CHECK_DEF))
	@mkdir -p $(TIMING_DIR) $(dir $(PE_TABLE_DOC))
	@status=0; \
	( $(call layout_session,$(CHECK_DEF),$(CHECK_SDC),SS,$(TIMING_DIR)/pe_SS,CHECK_SPEF=$(CHECK_SPEF_SS),checks/pe_timing.tcl) ) || status=1; \
	( $(call layout_session,$(CHECK_DEF),$(CHECK_SDC),FF,$(TIMING_DIR)/pe_FF,CHECK_SPEF=$(CHECK_SPEF_FF),checks/pe_timing.tcl) ) || status=1; \
	python3 checks/pe_table.py --ss $(TIMING_DIR)/pe_SS.rpt --ff $(TIMING_DIR)/pe_FF.rpt \
	  --multicycle $(TIMING_DIR)/selftest/multicycle.rpt --false-path $(TIMING_DIR)/selftest/false_path.rpt \
	  --notes $(PE_TABLE_NOTES) --run "$(RUN_NAME)" --commit "$(COMMIT)" --parasitics-origin "$(PE_TABLE_ORIGIN)" \
	  --output $(PE_TABLE_DOC) || status=1; \
	exit $$status

# the flow's endpoint slack against the sign-off command's, on the ten worst setup endpoints at SS
# and the ten worst hold endpoints at SS and FF
CORRELATION_DIR := $(CHECKS_DIR)/correlation
CORRELATION_SIGNOFF ?= build/signoff/phmm_engine
CORRELATION_LABEL ?= flow

endpoint_slack = $(call layout_session,$(CHECK_DEF),$(CHECK_SDC),$(1),$(CORRELATION_DIR)/$(CORRELATION_LABEL)_$(1),CHECK_SPEF=$(2),checks/endpoint_slack.tcl) > /dev/null

correlate = python3 checks/correlate.py --label $(CORRELATION_LABEL) --setup-corner SS \
  --corner SS $(1)_SS.rpt $(2)/timing/func/SS/sta.tsv --corner FF $(1)_FF.rpt $(2)/timing/func/FF/sta.tsv

correlation:
	@$(call need,$(CHECK_DEF))
	@mkdir -p $(CORRELATION_DIR)
	@$(call endpoint_slack,SS,$(CHECK_SPEF_SS))
	@$(call endpoint_slack,FF,$(CHECK_SPEF_FF))
	@$(call correlate,$(CORRELATION_DIR)/$(CORRELATION_LABEL),$(CORRELATION_SIGNOFF)) > $(CORRELATION_DIR)/$(CORRELATION_LABEL).rpt; \
	status=$$?; cat $(CORRELATION_DIR)/$(CORRELATION_LABEL).rpt; exit $$status

# a dump whose slack is 20 ps off on one of the worst endpoints must fail
correlation-selftest:
	@mkdir -p $(CORRELATION_DIR)/selftest
	@if python3 checks/correlate.py --setup-corner SS --corner SS tests/cases/selftest/correlation_flow.rpt \
	  tests/cases/selftest/correlation_signoff.tsv > $(CORRELATION_DIR)/selftest/shifted.rpt; then \
	  echo "FAIL the correlation passed a 20 ps difference"; exit 1; fi
	@$(call expect,FAIL SS setup u_pe.delete_q.0./D: -20.0 ps,$(CORRELATION_DIR)/selftest/shifted.rpt,the difference went unseen)
	@echo "correlation selftest: pass"

# clock insertion delay and skew at both corners; before the clock tree is built the clocks
# are propagated through the placed but unbuffered nets, so the check is expected to fail there
clock-tree:
	@$(call need,$(CHECK_DEF))
	@mkdir -p $(TIMING_DIR)
	@status=0; for corner in SS FF; do \
	  ( $(call layout_session,$(CHECK_DEF),$(CHECK_SDC),$$corner,$(TIMING_DIR)/clock_$$corner,,checks/clock_tree.tcl) ) || status=1; \
	done; exit $$status

# the same measurement against limits that it must pass and one that it must fail
clock-tree-selftest:
	@$(call need,$(CHECK_DEF))
	@mkdir -p $(TIMING_DIR)/selftest
	@( $(call layout_session,$(CHECK_DEF),$(CHECK_SDC),FF,$(TIMING_DIR)/selftest/clock_loose,\
	  CHECK_CLK_INSERTION_PS=1e6 CHECK_AXIL_INSERTION_PS=1e6 CHECK_SKEW_PS=1e6,checks/clock_tree.tcl) ) > /dev/null \
	  || { echo "FAIL the clock tree check failed with limits of 1 us"; exit 1; }
	@if ( $(call layout_session,$(CHECK_DEF),$(CHECK_SDC),FF,$(TIMING_DIR)/selftest/clock_tight,\
	  CHECK_CLK_INSERTION_PS=1e6 CHECK_AXIL_INSERTION_PS=1e6 CHECK_SKEW_PS=1,checks/clock_tree.tcl) ) > /dev/null; then \
	  echo "FAIL the clock tree check passed a skew limit of 1 ps"; exit 1; fi
	@$(call expect,skew .* is over 1 ps,$(TIMING_DIR)/selftest/clock_tight.rpt,the skew went unseen)
	@echo "clock tree selftest: pass"

.PHONY: path-classes shift-timing shift-timing-selftest checks checks-selftest scan-shift scan-shift-selftest power-up power-up-netlist power-up-selftest \
  vt-share vt-share-selftest pe-timing pe-timing-selftest pe-table correlation correlation-selftest clock-tree clock-tree-selftest

.DEFAULT_GOAL := $(checks_default_goal)
