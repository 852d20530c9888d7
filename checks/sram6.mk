# release 1.6: own tests of the boundary banks' new code
sram6_checks_default_goal := $(.DEFAULT_GOAL)

SRAM6_CHECKS_DIR ?= build/checks/sram6

# the copy under test, which the mutant campaign points at a mutated copy of its own
SRAM6_TEST_SRC ?= $(SRAM6_SRC)
SRAM6_TEST_DEPENDS ?= $(SRAM6_SRC)/.patched
sram6_under_test = $(patsubst $(SRAM6_SRC)/%,$(SRAM6_TEST_SRC)/%,$(1))

# the level's RTL with every macro model it lists, and the locked bench
SRAM6_TEST_RTL = $(call sram6_under_test,$(call sram6_design," ".join(d["files"] + [f for m in d["macros"] for f in m["model"]])))
SRAM6_LOCKED_TB = $(call sram6_under_test,$(call sram6_design," ".join(d["bench"]["files"])))
SRAM6_LOCKED_TOP = $(call sram6_design,d["bench"]["top"])
SRAM6_PERIOD_NS = $(call sram6_design,d["clocks"][0]["period_ns"])

SRAM6_WRAPPER_TB := checks/sram6/sram_256x256_tb.sv
SRAM6_WRAPPER_RTL = $(addprefix $(SRAM6_TEST_SRC)/rtl/,sram_256x256.sv models/fakeram7_256x256.sv clock_gate.sv)
SRAM6_PROTOCOL_TB := checks/sram6/boundary_protocol_checker.sv checks/sram6/sram6_protocol_tb.sv
SRAM6_SCAN_TB := checks/sram6/sram6_scan_tb.sv

# Every run prints one line: pass, FAIL, or NOBUILD where the bench never started. The simulator
# may leave the exit code at 0 after a failure, so the log is judged as well.
sram6_judge = if ! grep -q -e '$(3)' $(2); then echo "NOBUILD $(1) ($(2))"; \
  elif [ $$simulation -eq 0 ] && grep -q -e '$(4)' $(2) && ! grep -q -e '$(5)' $(2); then echo "pass $(1)"; \
  else echo "FAIL $(1) ($(2))"; fi

sram6_runs = python3 -c 'import json; print("\n".join(json.load(open("$(SRAM6_DESIGN)"))["bench"]["plusargs"]))'

# the wrapper alone with the macro model
sram6-wrapper-test: $(SRAM6_TEST_DEPENDS)
	@rm -rf $(SRAM6_CHECKS_DIR)/wrapper && mkdir -p $(SRAM6_CHECKS_DIR)/wrapper
	@$(call sim_run,sram_256x256_tb,$(SRAM6_WRAPPER_RTL) $(SRAM6_WRAPPER_TB),$(SRAM6_CHECKS_DIR)/wrapper,1ns/1ps) \
	  < /dev/null > $(SRAM6_CHECKS_DIR)/wrapper/sim.log 2>&1; simulation=$$?; \
	grep -E "FAIL|^sram6 wrapper:" $(SRAM6_CHECKS_DIR)/wrapper/sim.log | head -20; \
	result=$$($(call sram6_judge,wrapper,$(SRAM6_CHECKS_DIR)/wrapper/sim.log,^sram6 wrapper test start,^SRAM6 WRAPPER PASS,FAIL)); \
	echo "$$result"; case "$$result" in pass*) ;; *) exit 1;; esac

# the locked bench's runs, with the macro models of the design description
sram6-locked-runs: $(SRAM6_TEST_DEPENDS)
	@rm -rf $(SRAM6_CHECKS_DIR)/locked && mkdir -p $(SRAM6_CHECKS_DIR)/locked
	@$(sram6_runs) > $(SRAM6_CHECKS_DIR)/locked/runs.txt
	@passed=0; failed=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); log=$(SRAM6_CHECKS_DIR)/locked/$$name.log; \
	  $(call sim_run,$(SRAM6_LOCKED_TOP),$(SRAM6_TEST_RTL) $(SRAM6_LOCKED_TB) $$arguments +period_ns=$(SRAM6_PERIOD_NS),$(SRAM6_CHECKS_DIR)/locked,1ns/1ps) \
	    < /dev/null > $$log 2>&1; simulation=$$?; \
	  result=$$($(call sram6_judge,locked:$$name,$$log,^test ,^BENCH PASS,BENCH FAIL)); echo "$$result"; \
	  case "$$result" in pass*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	done < $(SRAM6_CHECKS_DIR)/locked/runs.txt; \
	echo "sram6 locked runs: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# the locked bench's runs with the boundary bank protocol checked at the macro pins
sram6-protocol: $(SRAM6_TEST_DEPENDS)
	@rm -rf $(SRAM6_CHECKS_DIR)/protocol && mkdir -p $(SRAM6_CHECKS_DIR)/protocol
	@$(sram6_runs) > $(SRAM6_CHECKS_DIR)/protocol/runs.txt
	@passed=0; failed=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); log=$(SRAM6_CHECKS_DIR)/protocol/$$name.log; \
	  $(call sim_run,sram6_protocol_tb,$(SRAM6_TEST_RTL) $(SRAM6_LOCKED_TB) $(SRAM6_PROTOCOL_TB) $$arguments +period_ns=$(SRAM6_PERIOD_NS),$(SRAM6_CHECKS_DIR)/protocol,1ns/1ps) \
	    < /dev/null > $$log 2>&1; simulation=$$?; \
	  grep -m 5 -E "protocol FAIL" $$log; \
	  result=$$($(call sram6_judge,protocol:$$name,$$log,^sram6 protocol start,^SRAM6 PROTOCOL PASS,FAIL)); echo "$$result"; \
	  case "$$result" in pass*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	done < $(SRAM6_CHECKS_DIR)/protocol/runs.txt; \
	log=$(SRAM6_CHECKS_DIR)/protocol/scan.log; \
	$(call sim_run,sram6_scan_tb,$(SRAM6_TEST_RTL) $(SRAM6_SCAN_TB),$(SRAM6_CHECKS_DIR)/protocol,1ns/1ps) \
	  < /dev/null > $$log 2>&1; simulation=$$?; \
	grep -m 5 -E "scan FAIL" $$log; \
	result=$$($(call sram6_judge,protocol:scan,$$log,^sram6 scan test start,^SRAM6 SCAN PASS,FAIL)); echo "$$result"; \
	case "$$result" in pass*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	reads=$$(cat $(SRAM6_CHECKS_DIR)/protocol/*.log | awk '/^sram6 protocol: / { for (i = 2; i < NF; i++) if ($$(i + 1) == "reads,") n += $$i } END { print n + 0 }'); \
	writes=$$(cat $(SRAM6_CHECKS_DIR)/protocol/*.log | awk '/^sram6 protocol: / { for (i = 2; i < NF; i++) if ($$(i + 1) == "writes,") n += $$i } END { print n + 0 }'); \
	echo "sram6 protocol: $${reads:-0} reads and $${writes:-0} writes checked"; \
	if [ "$${reads:-0}" -eq 0 -o "$${writes:-0}" -eq 0 ]; then echo "FAIL protocol: no bank traffic was checked"; failed=$$((failed + 1)); fi; \
	echo "sram6 protocol: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# sign-off runs the benches in Verilator, so every one must be accepted there too
VERILATOR ?= verilator
SRAM6_LINT_FLAGS := --lint-only --timing -Wno-fatal -Wno-lint -Wno-style

sram6-lint: $(SRAM6_TEST_DEPENDS)
	@mkdir -p $(SRAM6_CHECKS_DIR)/lint
	$(VERILATOR) $(SRAM6_LINT_FLAGS) --top-module sram_256x256_tb $(SIM_CELLS) $(SRAM6_WRAPPER_RTL) $(SRAM6_WRAPPER_TB) \
	  > $(SRAM6_CHECKS_DIR)/lint/wrapper.log 2>&1 || { cat $(SRAM6_CHECKS_DIR)/lint/wrapper.log; exit 1; }
	$(VERILATOR) $(SRAM6_LINT_FLAGS) --top-module sram6_scan_tb $(SIM_CELLS) $(SRAM6_TEST_RTL) $(SRAM6_SCAN_TB) \
	  > $(SRAM6_CHECKS_DIR)/lint/scan.log 2>&1 || { cat $(SRAM6_CHECKS_DIR)/lint/scan.log; exit 1; }
	$(VERILATOR) $(SRAM6_LINT_FLAGS) --top-module sram6_protocol_tb $(SIM_CELLS) $(SRAM6_TEST_RTL) $(SRAM6_LOCKED_TB) \
	  $(SRAM6_PROTOCOL_TB) > $(SRAM6_CHECKS_DIR)/lint/protocol.log 2>&1 || { cat $(SRAM6_CHECKS_DIR)/lint/protocol.log; exit 1; }
	$(VERILATOR) --binary $(filter-out --lint-only,$(SRAM6_LINT_FLAGS)) -j $(THREADS) --Mdir $(SRAM6_CHECKS_DIR)/lint/wrapper_build \
	  --top-module sram_256x256_tb $(SIM_CELLS) $(SRAM6_WRAPPER_RTL) $(SRAM6_WRAPPER_TB) \
	  > $(SRAM6_CHECKS_DIR)/lint/wrapper_build.log 2>&1 || { tail -20 $(SRAM6_CHECKS_DIR)/lint/wrapper_build.log; exit 1; }
	@$(SRAM6_CHECKS_DIR)/lint/wrapper_build/Vsram_256x256_tb > $(SRAM6_CHECKS_DIR)/lint/wrapper_run.log 2>&1; \
	grep -E "FAIL|^sram6 wrapper:" $(SRAM6_CHECKS_DIR)/lint/wrapper_run.log | head -20; \
	grep -q "^SRAM6 WRAPPER PASS" $(SRAM6_CHECKS_DIR)/lint/wrapper_run.log && ! grep -q FAIL $(SRAM6_CHECKS_DIR)/lint/wrapper_run.log \
	  || { echo "FAIL the wrapper test under Verilator ($(SRAM6_CHECKS_DIR)/lint/wrapper_run.log)"; exit 1; }
	@echo "sram6 lint: every bench accepted, and the wrapper test passes under Verilator"

# mutants of the new code, caught or survived, with a self-test of the campaign first
# A run with THREADS=1 still keeps about 1.7 cores busy, so two go side by side to stay within
# four cores.
SRAM6_MUTANT_JOBS ?= 2

sram6-mutants-new: $(SRAM6_SRC)/.patched
	python3 checks/sram6/mutants.py --source $(SRAM6_SRC) --patch eco/sram6/rtl.patch \
	  --out $(SRAM6_CHECKS_DIR)/mutants --jobs $(SRAM6_MUTANT_JOBS)

.PHONY: sram6-wrapper-test sram6-locked-runs sram6-protocol sram6-lint sram6-mutants-new

.DEFAULT_GOAL := $(sram6_checks_default_goal)
