# the including makefile keeps its own default goal
unit_default_goal := $(.DEFAULT_GOAL)

# saturation and clear of release 1.1's event counters, on the register file alone
REGFILE_DIR := build/checks/regfile
REGFILE_RTL := $(ECO_SRC)/rtl/axil_regfile.sv
REGFILE_TB := checks/regfile/axil_regfile_saturation_tb.sv
REGFILE_COUNTERS := PAIR ERROR RESET UNDERFLOW

# the simulator may leave the exit code at 0 after a failure, so the log is judged as well
regfile_saturation = rm -rf $(2) && mkdir -p $(2); \
  $(call sim_run,axil_regfile_saturation_tb,$(1) $(REGFILE_TB),$(2),1ns/1ps) < /dev/null > $(2)/sim.log 2>&1; \
  simulation=$$?; grep -E "FAIL|PASS" $(2)/sim.log | head -20; \
  if [ $$simulation -eq 0 ] && grep -q "^REGFILE SATURATION PASS" $(2)/sim.log && ! grep -q "FAIL" $(2)/sim.log; \
  then echo "regfile saturation: pass"; else echo "regfile saturation: FAIL ($(2)/sim.log)"; exit 1; fi

regfile-saturation: $(ECO_SRC)/.patched
	@$(call regfile_saturation,$(REGFILE_RTL),$(REGFILE_DIR)/rtl)

# counters that wrap to zero instead of saturating, and clears that are ignored at all ones
REGFILE_MUTANTS := $(REGFILE_DIR)/mutants

regfile_caught = for counter in $(REGFILE_COUNTERS); do \
  line=$$(grep -m1 -e "FAIL $${counter}_COUNT $(1):" $(2)) || { echo "FAIL $(3) of $${counter}_COUNT went unseen"; exit 1; }; \
  echo "  caught: $$line"; done

regfile-saturation-selftest: $(ECO_SRC)/.patched
	@mkdir -p $(REGFILE_MUTANTS)
	@sed 's/return sum\[32\] ? 32.hFFFF_FFFF : sum\[31:0\];/return sum[31:0];/' $(REGFILE_RTL) \
	  > $(REGFILE_MUTANTS)/wrap.sv
	@sed -E 's/assign (pair|error|reset|underflow)_base = clear_\1_count_q \?/assign \1_base = clear_\1_count_q \&\& ~\&\1_count_q ?/' \
	  $(REGFILE_RTL) > $(REGFILE_MUTANTS)/stuck_clear.sv
	@test $$(diff $(REGFILE_RTL) $(REGFILE_MUTANTS)/wrap.sv | grep -c '^>') -eq 1 \
	  || { echo "FAIL the wrap mutation did not apply"; exit 1; }
	@test $$(diff $(REGFILE_RTL) $(REGFILE_MUTANTS)/stuck_clear.sv | grep -c '^>') -eq 4 \
	  || { echo "FAIL the clear mutation did not apply to all four counters"; exit 1; }
	@for mutant in wrap stuck_clear; do \
	  if ( $(call regfile_saturation,$(REGFILE_MUTANTS)/$$mutant.sv,$(REGFILE_MUTANTS)/$$mutant) ) \
	    > $(REGFILE_MUTANTS)/$$mutant.log 2>&1; then echo "FAIL regfile saturation passed the $$mutant mutant"; exit 1; fi; \
	  $(call expect,^REGFILE SATURATION FAIL,$(REGFILE_MUTANTS)/$$mutant/sim.log,no final fail line for $$mutant); \
	done
	@$(call regfile_caught,held at all ones,$(REGFILE_MUTANTS)/wrap/sim.log,the wrap)
	@$(call regfile_caught,cleared,$(REGFILE_MUTANTS)/stuck_clear/sim.log,the ignored clear)
	@echo "regfile saturation selftest: pass"

.PHONY: regfile-saturation regfile-saturation-selftest

.DEFAULT_GOAL := $(unit_default_goal)
