# release 1.1 as a functional eco on release 1.0's final database. The RTL,
# testbench, model and documents of 1.1 are release 1.0's files with the
# patches of eco/eco1 applied, in a copy under build/eco1/src, which the eco's
# design description names. Release 1.0 itself is built as before.
eco_default_goal := $(.DEFAULT_GOAL)

ECO_NAME := eco1
ECO_DIR := build/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_COPIED := rtl tb model doc tests/cases
ECO_DESIGN := designs/phmm_engine_$(ECO_NAME).json
ECO_CONFIG := signoff/phmm_engine_$(ECO_NAME).toml
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/phmm_engine.v
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_SIGNOFF_OUT := build/signoff/phmm_engine_$(ECO_NAME)
ECO_PLAN := $(ECO_LAYOUT_DIR)/eco_plan.tcl
ECO_PLAN_ROUNDS := 4
ECO_SCAN_MAP := DFFHQNx1=SDFHx1 DFFHQNx2=SDFHx2 DFFHQNx3=SDFHx3

eco_design = $(shell python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print($(1))' 2>/dev/null)
ECO_SYNTH_RTL = $(filter-out %/models/%,$(call eco_design," ".join(d["files"])))

eco-source: $(ECO_SRC)/.patched

# the copy is made again whenever the content of its sources or patches changes
$(ECO_DIR)/source.inputs: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_SRC)/.patched: $(ECO_DIR)/source.inputs
	@test -n "$(ECO_PATCHES)" || { echo "no patches in eco/$(ECO_NAME)"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; exit 1; }; \
	done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "a patch left rejects in $(ECO_SRC)"; exit 1; fi
	touch $@

# synthesis of the patched copy, with release 1.0's script and constraints
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SRC)/.patched $(ECO_DESIGN) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(ECO_SYNTH_DIR)
	@echo "synthesis of the $(ECO_NAME) copy into $(ECO_SYNTH_DIR)"
	@$(call synth_run,$(ECO_SYNTH_RTL),$(FUNC_SDC),$(ECO_SYNTH_DIR),)
	cat $(ECO_SYNTH_DIR)/summary.rpt

# the plan of the changed cones, proved on the released final netlist before
# any layout: a register that the proof finds different takes its whole cone
# from the new netlist in the next round
eco-plan: $(ECO_PLAN)

$(ECO_PLAN): $(ECO_NETLIST) $(FINAL_NETLIST) flow/lib/eco_cones.py checks/netlist.py checks/liberty.py
	@mkdir -p $(ECO_LAYOUT_DIR)/plan $(ECO_LAYOUT_DIR)/reports
	@rm -f $(ECO_LAYOUT_DIR)/plan/failed.txt && touch $(ECO_LAYOUT_DIR)/plan/failed.txt
	@for round in $$(seq 1 $(ECO_PLAN_ROUNDS)); do \
	  echo "eco plan, round $$round"; \
	  python3 flow/lib/eco_cones.py --new $(ECO_NETLIST) --layout $(FINAL_NETLIST) --liberty $(EQ_LIBS) \
	    --scan-map $(ECO_SCAN_MAP) --failed $(ECO_LAYOUT_DIR)/plan/failed.txt --plan $@.new \
	    --netlist $(ECO_LAYOUT_DIR)/plan/planned.v --report $(ECO_LAYOUT_DIR)/plan/plan.rpt || exit 1; \
	  $(call eq_compare,$(ECO_LAYOUT_DIR)/plan/proof,$(ECO_NETLIST),$(ECO_LAYOUT_DIR)/plan/planned.v,$(ECO_LAYOUT_DIR)/plan/differ.txt) \
	    > $(ECO_LAYOUT_DIR)/plan/proof_$$round.log 2>&1; status=$$?; tail -3 $(ECO_LAYOUT_DIR)/plan/proof_$$round.log; \
	  if [ $$status -eq 0 ]; then \
	    cp $(ECO_LAYOUT_DIR)/plan/plan.rpt $(ECO_LAYOUT_DIR)/reports/eco_plan.rpt; \
	    cp $(ECO_LAYOUT_DIR)/plan/proof_$$round.log $(ECO_LAYOUT_DIR)/reports/eco_plan_proof.log; \
	    mv $@.new $@; exit 0; \
	  fi; \
	  if [ $$status -ne 1 ]; then echo "eco plan: the proof gave no answer"; exit 1; fi; \
	  cat $(ECO_LAYOUT_DIR)/plan/failed.txt $(ECO_LAYOUT_DIR)/plan/differ.txt | grep '^changed' | sort -u > $(ECO_LAYOUT_DIR)/plan/failed.next; \
	  mv $(ECO_LAYOUT_DIR)/plan/failed.next $(ECO_LAYOUT_DIR)/plan/failed.txt; \
	done; echo "eco plan: not proved after $(ECO_PLAN_ROUNDS) rounds"; exit 1

# the eco's routed database, written as its stage 8_route so that the post-route
# repair and final stages of release 1.0 run on it unchanged
$(ECO_LAYOUT_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_LAYOUT_DIR)/8_route.inputs: $(LAYOUT_DIR)/10_final.odb $(ECO_PLAN) $(LAYOUT_SCRIPTS)/functional_eco.tcl $(LAYOUT_CLOSING)

$(ECO_LAYOUT_DIR)/8_route.odb: $(ECO_LAYOUT_DIR)/8_route.inputs
	@test -n "$(PNR_TOOL)" || { echo "PNR_TOOL is not set: tools/tools.mk names the router"; exit 1; }
	@mkdir -p $(ECO_LAYOUT_DIR)/logs $(ECO_LAYOUT_DIR)/reports
	cp $(LAYOUT_DIR)/10_final.odb $(ECO_LAYOUT_DIR)/0_release.odb
	@echo "layout stage functional eco"
	@start=$$(date +%s); \
	$(layout_environment) LAYOUT_DIR=$(abspath $(ECO_LAYOUT_DIR)) SYNTH_NETLIST=$(abspath $(ECO_NETLIST)) \
	  ECO_PLAN=$(abspath $(ECO_PLAN)) $(PNR_TOOL) -exit $(LAYOUT_SCRIPTS)/functional_eco.tcl \
	  > $(ECO_LAYOUT_DIR)/logs/8_functional_eco.log 2>&1 || { tail -40 $(ECO_LAYOUT_DIR)/logs/8_functional_eco.log; exit 1; }; \
	echo "layout stage functional eco took $$(( $$(date +%s) - start )) s"

# the rest runs release 1.0's stages and view rules in the eco's folders
eco_make = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
  LAYOUT_NETLIST=$(ECO_NETLIST) DESIGN=$(ECO_DESIGN) CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
  CHECKS_DIR=$(ECO_DIR)/checks PE_TABLE_DOC=$(ECO_LAYOUT_DIR)/reports/timing_pe.rst FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
  SIGNOFF_SELFTESTS= -o $(ECO_LAYOUT_DIR)/8_route.inputs

eco-layout: $(ECO_LAYOUT_DIR)/8_route.odb
	@$(eco_make) signoff-layout views $(ECO_LAYOUT_DIR)/phmm_engine_10_final.png
	@$(MAKE) --no-print-directory $(ECO_PICTURE)

# the cells that the eco added and removed, over those it kept
ECO_PICTURE := $(ECO_LAYOUT_DIR)/phmm_engine_$(ECO_NAME)_changes.png

$(ECO_PICTURE): $(FINAL_DEF) $(ECO_LAYOUT_DIR)/phmm_engine.final.def flow/lib/eco_picture.py
	@echo "eco picture $@"
	@$(STREAM_PYTHON) flow/lib/eco_picture.py --start $(FINAL_DEF) --final $(ECO_LAYOUT_DIR)/phmm_engine.final.def \
	  --lef $(STREAM_LEFS) --out $@ > $(ECO_LAYOUT_DIR)/logs/picture_changes.log 2>&1 \
	  || { cat $(ECO_LAYOUT_DIR)/logs/picture_changes.log; exit 1; }
	@cat $(ECO_LAYOUT_DIR)/logs/picture_changes.log

eco-signoff: eco-layout
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)
	@$(MAKE) --no-print-directory eco-checks

# the own checks on the eco's layout, against the sign-off run in ECO_SIGNOFF_OUT; the per-PE
# table of release 1.1 goes beside the layout's reports
eco-checks:
	@$(eco_make) signoff-checks RUN_NAME="$(RUN_NAME)"

# the frozen check's list of the gates that the eco removed, for signoff/phmm_engine_eco1.toml
eco-frozen-list: eco-layout
	@python3 flow/lib/eco_removed.py --start $(FINAL_DEF) --final $(ECO_LAYOUT_DIR)/phmm_engine.final.def

eco-release: eco-layout
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) --release --out build/signoff/release_$(ECO_NAME)

# the bench runs of the patched copy, as make bench runs release 1.0's
eco-bench: $(ECO_SRC)/.patched
	@$(MAKE) --no-print-directory bench DESIGN=$(ECO_DESIGN) BENCH_DIR=$(ECO_DIR)/bench

clean-eco:
	rm -rf $(ECO_DIR) $(ECO_SIGNOFF_OUT)

.PHONY: eco-source eco-synth eco-plan eco-layout eco-signoff eco-checks eco-frozen-list eco-release eco-bench clean-eco

.DEFAULT_GOAL := $(eco_default_goal)
