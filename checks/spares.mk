# spare cells for metal-only ECOs: count, isolation and spread in the DEF named by SPARE_DEF
# the including makefile keeps its own default goal
spares_default_goal := $(.DEFAULT_GOAL)

SPARE_DEF ?=
SPARE_REPORT_DIR ?= build/checks/spares
SPARE_MAX_DISTANCE ?= 25
SPARE_LEFS ?= $(foreach vt,L SL R,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
SPARE_SELFTEST_DIR = $(SPARE_REPORT_DIR)/selftest
SPARE_SELFTEST_PE ?= 7

# spares an ECO took out of their kits, one instance name a line, left empty before any ECO
SPARE_USED ?=
spare_used = $(if $(SPARE_USED),--used $(SPARE_USED))

# spares planted into release 1.0's final DEF, to try the check before a layout carries them
SPARE_FIXTURE_SOURCE ?= build/layout/phmm_engine.final.def
SPARE_FIXTURE ?= build/checks/spares/fixture/phmm_engine.spares.def

spare_need = test -n "$(SPARE_DEF)" || \
    { echo "FAIL SPARE_DEF is not set (make $@ SPARE_DEF=build/layout/phmm_engine.final.def)"; exit 1; }; \
  test -f "$(SPARE_DEF)" || { echo "FAIL $(SPARE_DEF) not found"; exit 1; }

spare_check = python3 checks/spare_cells.py --def $(1) --lef $(SPARE_LEFS) --max-distance $(SPARE_MAX_DISTANCE) \
  $(spare_used) > $(2) 2>&1

spare-check:
	@$(spare_need)
	@mkdir -p $(SPARE_REPORT_DIR)
	@$(call spare_check,$(SPARE_DEF),$(SPARE_REPORT_DIR)/spare_cells.rpt); status=$$?; \
	  cat $(SPARE_REPORT_DIR)/spare_cells.rpt; exit $$status

# a damaged copy must fail with its own message, and the undamaged report must not hold that message
spare_case = if $(call spare_check,$(SPARE_SELFTEST_DIR)/$(1).def,$(SPARE_SELFTEST_DIR)/$(1).rpt); then \
    echo "FAIL $(1): the check passed"; status=1; \
  elif grep -q -e '$(2)' $(SPARE_SELFTEST_DIR)/undamaged.rpt; then \
    echo "FAIL $(1): the undamaged report already matches '$(2)'"; status=1; \
  elif line=$$(grep -m1 -e '$(2)' $(SPARE_SELFTEST_DIR)/$(1).rpt); then echo "  caught $(1): $$line"; \
  else echo "FAIL $(1): no line of $(SPARE_SELFTEST_DIR)/$(1).rpt matches '$(2)'"; status=1; fi;

# the damaged copies are as large as the DEF, so they are kept only when the self-test fails
spare-check-selftest:
	@$(spare_need)
	@rm -rf $(SPARE_SELFTEST_DIR) && mkdir -p $(SPARE_SELFTEST_DIR)
	@$(call spare_check,$(SPARE_DEF),$(SPARE_SELFTEST_DIR)/undamaged.rpt) || true
	@python3 checks/spare_damage.py damage --def $(SPARE_DEF) --lef $(SPARE_LEFS) --out $(SPARE_SELFTEST_DIR) \
	  --pe $(SPARE_SELFTEST_PE) --thin-share 0.2 $(spare_used)
	@status=0; \
	$(call spare_case,pe_cleared,FAIL PE $(SPARE_SELFTEST_PE) has no spare cell in its region) \
	$(call spare_case,output_shorted,FAIL isolation: .* output not open) \
	$(call spare_case,flop_in_chain,FAIL isolation: .* pin on a scan chain) \
	$(call spare_case,thinned,FAIL spare cells are .* below) \
	$(if $(SPARE_USED),$(call spare_case,used_untied,FAIL used spare .* still on a tie net)) \
	if [ $$status -eq 0 ]; then rm -f $(SPARE_SELFTEST_DIR)/*.def; echo "spare check selftest: pass"; \
	else echo "spare check selftest: FAIL"; fi; exit $$status

spare-fixture:
	@test -f $(SPARE_FIXTURE_SOURCE) || { echo "FAIL $(SPARE_FIXTURE_SOURCE) not found"; exit 1; }
	@python3 checks/spare_damage.py plant --def $(SPARE_FIXTURE_SOURCE) --lef $(SPARE_LEFS) --out $(SPARE_FIXTURE)

.PHONY: spare-check spare-check-selftest spare-fixture

METAL_ECO_START ?=
METAL_ECO_FINAL ?=
METAL_ECO_USED ?=
METAL_ECO_PICTURE ?= $(SPARE_REPORT_DIR)/metal_eco.png

metal-eco-picture:
	@for file in "$(METAL_ECO_START)" "$(METAL_ECO_FINAL)" "$(METAL_ECO_USED)"; do \
	  test -n "$$file" -a -f "$$file" || \
	    { echo "FAIL metal-eco-picture needs METAL_ECO_START, METAL_ECO_FINAL and METAL_ECO_USED ('$$file')"; exit 1; }; \
	done
	@mkdir -p $(dir $(METAL_ECO_PICTURE))
	@$(STREAM_PYTHON) flow/lib/metal_eco_picture.py --start $(METAL_ECO_START) --final $(METAL_ECO_FINAL) \
	  --lef $(STREAM_LEFS) --used $(METAL_ECO_USED) --out $(METAL_ECO_PICTURE) \
	  > $(basename $(METAL_ECO_PICTURE)).log 2>&1; status=$$?; cat $(basename $(METAL_ECO_PICTURE)).log; exit $$status

.PHONY: metal-eco-picture

.DEFAULT_GOAL := $(spares_default_goal)
