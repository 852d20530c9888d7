# the hand-off views read as a chip top reads them: checks/check_views.tcl in the open timer,
# one corner a session, with checks/view_check.py before and after it
# the including makefile keeps its own default goal
views_check_default_goal := $(.DEFAULT_GOAL)

VIEWS_DIR ?= build/views
VIEWS_STAGE ?= 10_final
VIEW_CHECK_CORNERS := slow fast
# the report goes beside the views' folder: build/checks/views for build/views
VIEW_CHECK_DIR = $(abspath $(VIEWS_DIR)/..)/checks/views
VIEW_SELFTEST_DIR = $(VIEW_CHECK_DIR)/selftest
# the expected outline 'W H' in um; empty takes frozen_outline from flow/phmm_engine/setup.tcl
VIEW_CHECK_OUTLINE ?=
# a grade's views: the clock period of its functional SDC in ps, and the views whose LEF outline and pins
# its own must equal
VIEW_CHECK_PERIOD ?=
VIEW_CHECK_REFERENCE ?=
# 1 for a derivative on another outline: its pins against the reference's by name, edge and order alone
VIEW_CHECK_PIN_ORDER ?=
# a grade's settings files after setup.tcl, and the views whose clock arcs its own are reported against
VIEW_CHECK_SETTINGS ?=
VIEW_CHECK_CLOCK_ARCS ?=
# how far a path through a port may time apart at the top and in the block
VIEW_CHECK_TOLERANCE_PS ?= 3
# the database beside the views, from which the self-test writes a view with both corners loaded
VIEW_CHECK_DB ?= $(abspath $(VIEWS_DIR)/../layout)

view_need = test -f $(1) || { echo "FAIL $(1) not found"; exit 1; }

view_prepare = python3 checks/view_check.py prepare --views $(1) --out $(2) --settings flow/phmm_engine/setup.tcl \
  --closing flow/phmm_engine/setup_closing.tcl --signoff $(CONFIG) \
  --platform $(FLOW_HOME)/platforms/asap7 $(if $(VIEW_CHECK_OUTLINE),--outline "$(VIEW_CHECK_OUTLINE)") \
  $(if $(VIEW_CHECK_PERIOD),--period $(VIEW_CHECK_PERIOD)) $(if $(VIEW_CHECK_REFERENCE),--reference $(VIEW_CHECK_REFERENCE)) $(if $(VIEW_CHECK_PIN_ORDER),--pin-order) \
  $(addprefix --more-settings ,$(VIEW_CHECK_SETTINGS)) $(if $(VIEW_CHECK_CLOCK_ARCS),--clock-arcs $(VIEW_CHECK_CLOCK_ARCS)) \
  > $(2)/prepare.log 2>&1 || { cat $(2)/prepare.log; echo "view check FAILED: prepare" | tee $(2)/views.rpt; exit 1; }

# one session of the timer: views $(1), report folder $(2), session block or top $(3), corner $(4)
view_session = VIEW_CHECK_SESSION=$(3) VIEW_CORNER=$(4) VIEW_CHECK_DIR=$(abspath $(2)) VIEWS_DIR=$(abspath $(1)) \
  VIEW_CHECK_TOLERANCE_PS=$(VIEW_CHECK_TOLERANCE_PS) $(OPENROAD) -exit -no_init -threads $(THREADS) checks/check_views.tcl \
  > $(2)/$(4).$(3).log 2>&1 || echo "the $(3) session at $(4) exited with $$? ($(2)/$(4).$(3).log)"

# the SDC files of views $(1) are those of views $(2)
view_same_sdc = for file in phmm_engine.func.sdc phmm_engine.sdc phmm_engine.shift.sdc phmm_engine.v; do \
  [ "$$(readlink -e $(1)/$$file)" = "$$(readlink -e $(2)/$$file)" ] || exit 1; done

# the whole check of views $(1) into $(2); with $(3) and $(4), the block's own timing comes from the
# check of views $(4) in folder $(3), and so does the reading of the SDC files where they are the same
view_check = mkdir -p $(2) && $(call view_prepare,$(1),$(2)); \
  for corner in $(VIEW_CHECK_CORNERS); do \
    if [ -n "$(3)" ]; then cp $(3)/block_$$corner.tcl $(2)/ || exit 1; \
    else $(call view_session,$(1),$(2),block,$$corner); fi; \
    $(call view_session,$(1),$(2),top,$$corner); \
    if [ -n "$(3)" ] && ( $(call view_same_sdc,$(1),$(4)) ); then \
      sed 's|$$| (the same files, as read for $(4))|' $(3)/$$corner.read.items > $(2)/$$corner.read.items; \
    else $(call view_session,$(1),$(2),read,$$corner); fi; \
  done; \
  python3 checks/view_check.py report --views $(1) --out $(2)

view-check:
	@test -n "$(OPENROAD)" || { echo "OPENROAD is not set: tools/tools.mk names the open timer"; exit 1; }
	@$(call view_need,$(VIEWS_DIR)/phmm_engine.v)
	@$(call view_check,$(VIEWS_DIR),$(VIEW_CHECK_DIR))

# damaged copies of the views, each of which the check must fail with its message: the outline
# widened, a pin taken out of the LEF and one out of the FF view, the SS view in place of the FF
# one, a functional SDC that sources a file and no shift SDC, and an FF view that the flow's own
# writer made with both corners loaded (only where the database is beside the views)
# a grade's comparison must fail against reference views with one pin moved by three tracks, and on a
# period 1 ps off its SDC's; a derivative's comparison by edge and order must fail on it too, since the
# move takes clk past rst_n on the north edge
view-reference-selftest:
	@$(call view_need,$(VIEWS_DIR)/phmm_engine.lef)
	@test -n "$(VIEW_CHECK_PERIOD)" || { echo "FAIL VIEW_CHECK_PERIOD is not set"; exit 1; }
	@rm -rf $(VIEW_SELFTEST_DIR)/reference && mkdir -p $(VIEW_SELFTEST_DIR)/reference/moved
	@awk '/^  PIN clk$$/ { pin = 1 } pin && /^ *RECT / && !done { $$2 = sprintf("%.3f", $$2 - 0.144); $$4 = sprintf("%.3f", $$4 - 0.144); \
	  done = 1; $$0 = "        " $$0 } { print }' $(VIEWS_DIR)/phmm_engine.lef > $(VIEW_SELFTEST_DIR)/reference/moved/phmm_engine.lef
	@! cmp -s $(VIEWS_DIR)/phmm_engine.lef $(VIEW_SELFTEST_DIR)/reference/moved/phmm_engine.lef \
	  || { echo "FAIL the moved pin was not written"; exit 1; }
	@$(MAKE) --no-print-directory view-prepare-only VIEW_CHECK_DIR=$(VIEW_SELFTEST_DIR)/reference/check \
	  VIEW_CHECK_REFERENCE=$(VIEW_SELFTEST_DIR)/reference/moved \
	  VIEW_CHECK_PERIOD=$$(awk "BEGIN { print $(VIEW_CHECK_PERIOD) + 1 }")
	@$(call expect,^FAIL reference_lef: $(if $(VIEW_CHECK_PIN_ORDER),.*pin order differs on 1 edges,.*changed (clk)),$(VIEW_SELFTEST_DIR)/reference/check/reference.items,the moved pin went unseen)
	@$(call expect,^FAIL period: ,$(VIEW_SELFTEST_DIR)/reference/check/reference.items,the wrong period went unseen)
	@echo "view reference selftest: pass"

view-prepare-only:
	@mkdir -p $(VIEW_CHECK_DIR) && $(call view_prepare,$(VIEWS_DIR),$(VIEW_CHECK_DIR))

view-check-selftest:
	@test -n "$(OPENROAD)" || { echo "OPENROAD is not set: tools/tools.mk names the open timer"; exit 1; }
	@$(call view_need,$(VIEWS_DIR)/phmm_engine.v)
	@rm -rf $(VIEW_SELFTEST_DIR) && mkdir -p $(VIEW_SELFTEST_DIR)/block
	@python3 checks/view_check.py damage --views $(VIEWS_DIR) --out $(VIEW_SELFTEST_DIR) > $(VIEW_SELFTEST_DIR)/cases
	@echo "view check selftest: the undamaged views $(VIEWS_DIR), whose block timing every case takes"
	@( $(call view_check,$(VIEWS_DIR),$(VIEW_SELFTEST_DIR)/block) ) > $(VIEW_SELFTEST_DIR)/block.log 2>&1; \
	test -s $(VIEW_SELFTEST_DIR)/block/views.rpt || { cat $(VIEW_SELFTEST_DIR)/block.log; exit 1; }
	@if [ -f $(VIEW_CHECK_DB)/$(VIEWS_STAGE).odb ] && [ -f $(VIEWS_DIR)/phmm_engine.views.sdc ] && [ -n "$(PNR_TOOL)" ]; then \
	  echo "view check selftest: an FF view written with both corners loaded, from $(VIEW_CHECK_DB)/$(VIEWS_STAGE).odb"; \
	  LAYOUT_DIR=$(VIEW_CHECK_DB) FUNC_SDC=$(abspath $(VIEWS_DIR)/phmm_engine.views.sdc) LAYOUT_THREADS=$(THREADS) \
	    TIMER_HOOK=$(if $(TIMER_HOOK),$(abspath $(TIMER_HOOK))) \
	    VIEWS_STAGE=$(VIEWS_STAGE) VIEW_CORNER=fast VIEW_LOADED_CORNERS="$(VIEW_CHECK_CORNERS)" \
	    VIEWS_DIR=$(VIEW_SELFTEST_DIR)/both_corners/views $(PNR_TOOL) -exit flow/phmm_engine/views.tcl \
	    > $(VIEW_SELFTEST_DIR)/both_corners.views.log 2>&1 \
	    || { tail -20 $(VIEW_SELFTEST_DIR)/both_corners.views.log; echo "FAIL the view with both corners was not written"; exit 1; }; \
	else \
	  echo "view check selftest: both_corners skipped, no $(VIEW_CHECK_DB)/$(VIEWS_STAGE).odb or $(VIEWS_DIR)/phmm_engine.views.sdc"; \
	  rm -rf $(VIEW_SELFTEST_DIR)/both_corners; \
	fi
	@status=0; for case in $$(cat $(VIEW_SELFTEST_DIR)/cases); do \
	  test -d $(VIEW_SELFTEST_DIR)/$$case || continue; \
	  report=$(VIEW_SELFTEST_DIR)/$$case/checks/views/views.rpt; \
	  if ( $(call view_check,$(VIEW_SELFTEST_DIR)/$$case/views,$(VIEW_SELFTEST_DIR)/$$case/checks/views,$(VIEW_SELFTEST_DIR)/block,$(VIEWS_DIR)) ) \
	    > $(VIEW_SELFTEST_DIR)/$$case.log 2>&1; then echo "FAIL the view check passed the damaged case $$case"; status=1; continue; fi; \
	  while IFS= read -r expected; do \
	    if grep -q -E -e "$$expected" $(VIEW_SELFTEST_DIR)/block/views.rpt; then \
	      echo "FAIL $$case: the undamaged views' report already matches '$$expected'"; status=1; \
	    elif line=$$(grep -m1 -E -e "$$expected" $$report); then echo "  caught $$case: $$(echo "$$line" | cut -c1-160)"; \
	    else echo "FAIL $$case: no line of $$report matches '$$expected'"; status=1; fi; \
	  done < $(VIEW_SELFTEST_DIR)/$$case/expected.txt; \
	done; \
	if [ $$status -eq 0 ]; then echo "view check selftest: pass"; else echo "view check selftest: FAIL"; fi; exit $$status

.PHONY: view-check view-check-selftest view-reference-selftest view-prepare-only

.DEFAULT_GOAL := $(views_check_default_goal)
