# release 1.3: two register-file changes made in metal alone on the 937.5 MHz
# grade's spare cells. The RTL, benches, model, vectors and documents of 1.3 are
# release 1.1's patched copy with the patches of eco/eco2 applied on top, in
# build/g7500_eco2/src, which the change's design description names. The layout
# starts from the grade's final database and changes only wires and vias.
metal_eco_default_goal := $(.DEFAULT_GOAL)

ECO2_NAME := g7500_eco2
ECO2_DIR := build/$(ECO2_NAME)
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_DESIGN := designs/phmm_engine_$(ECO2_NAME).json
ECO2_CONFIG := signoff/phmm_engine_$(ECO2_NAME).toml
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_NETLIST := $(ECO2_SYNTH_DIR)/phmm_engine.v
ECO2_LAYOUT_DIR := $(ECO2_DIR)/layout
ECO2_VIEWS_DIR := $(ECO2_DIR)/views
ECO2_SIGNOFF_OUT := build/signoff/phmm_engine_$(ECO2_NAME)

eco2_design = $(shell python3 -c 'import json; d = json.load(open("$(ECO2_DESIGN)")); print($(1))' 2>/dev/null)
ECO2_SYNTH_RTL = $(filter-out %/models/%,$(call eco2_design," ".join(d["files"])))

eco2-source: $(ECO2_SRC)/.patched

# release 1.1's copy with the patches of 1.3, made again whenever the content of either changes
$(ECO2_DIR)/source.inputs: $(ECO_SRC)/.patched FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO2_PATCHES) $(shell find $(ECO_SRC) -type f ! -name .patched 2>/dev/null | sort) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_SRC)/.patched: $(ECO2_DIR)/source.inputs
	@test -n "$(ECO2_PATCHES)" || { echo "no patches in eco/eco2"; exit 1; }
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	tar cf - -C $(ECO_SRC) $(ECO_COPIED) | tar xf - -C $(ECO2_SRC)
	@for patch in $(ECO2_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch > $(ECO2_DIR)/patch.log 2>&1 \
	    || { cat $(ECO2_DIR)/patch.log; exit 1; }; \
	done
	@if find $(ECO2_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "a patch left rejects in $(ECO2_SRC)"; exit 1; fi
	touch $@

# the bench runs of the patched copy at the grade's clock
eco2-bench: $(ECO2_SRC)/.patched
	@$(MAKE) --no-print-directory bench DESIGN=$(ECO2_DESIGN) BENCH_DIR=$(ECO2_DIR)/bench

# synthesis of the patched copy against the grade's constraints, for the proof of the patch
eco2-synth: $(ECO2_NETLIST)

$(ECO2_NETLIST): $(ECO2_SRC)/.patched $(ECO2_DESIGN) $(GRADE_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(ECO2_SYNTH_DIR)
	@echo "synthesis of the $(ECO2_NAME) copy into $(ECO2_SYNTH_DIR)"
	@$(call synth_run,$(ECO2_SYNTH_RTL),$(GRADE_SDC),$(ECO2_SYNTH_DIR),)
	cat $(ECO2_SYNTH_DIR)/summary.rpt

# the patch by function on named nets of the grade's final netlist, its spare
# gates taken from the nearest free kits; the plan is proved equal to the
# patched synthesis before any routing
ECO2_PLAN := eco/eco2/spare_patch.json
ECO2_PLAN_DIR := $(ECO2_LAYOUT_DIR)/plan
ECO2_START_DEF := $(GRADE_LAYOUT_DIR)/10_final.def
ECO2_START_NETLIST := $(GRADE_LAYOUT_DIR)/phmm_engine.final.v
ECO2_TOP_LAYER := M4
ECO2_LEFS := $(foreach vt,L SL R,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
ECO2_COMMON := $(LAYOUT_SCRIPTS)/setup.tcl flow/lib/design.tcl flow/lib/checks.tcl flow/lib/scan.tcl $(GRADE_SDC) \
  $(GRADE_SETTINGS) $(GRADE_PINS)
eco2_layout = LAYOUT_DIR=$(abspath $(ECO2_LAYOUT_DIR)) ECO_PLAN_DIR=$(abspath $(ECO2_PLAN_DIR)) \
  FUNC_SDC=$(abspath $(GRADE_SDC)) LAYOUT_SETTINGS=$(abspath $(GRADE_SETTINGS)) \
  ECO_START_DEF=$(abspath $(ECO2_START_DEF)) ECO_TOP_LAYER=$(ECO2_TOP_LAYER) LAYOUT_THREADS=$(GRADE_THREADS) \
  $(PNR_TOOL) -exit $(LAYOUT_SCRIPTS)/$(1).tcl > $(ECO2_LAYOUT_DIR)/logs/9_$(1).log 2>&1 \
  || { tail -30 $(ECO2_LAYOUT_DIR)/logs/9_$(1).log; exit 1; }

eco2-plan: $(ECO2_PLAN_DIR)/proof.log

$(ECO2_LAYOUT_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_LAYOUT_DIR)/plan.inputs: $(ECO2_PLAN) $(ECO2_START_DEF) $(ECO2_START_NETLIST) flow/lib/spare_patch.py checks/spare_cells.py \
  $(LAYOUT_SCRIPTS)/metal_eco_patch.tcl $(ECO2_COMMON)

$(ECO2_PLAN_DIR)/planned.v: $(ECO2_LAYOUT_DIR)/plan.inputs
	@test -n "$(PNR_TOOL)" || { echo "PNR_TOOL is not set: tools/tools.mk names the router"; exit 1; }
	@rm -rf $(ECO2_PLAN_DIR) && mkdir -p $(ECO2_PLAN_DIR) $(ECO2_LAYOUT_DIR)/logs $(ECO2_LAYOUT_DIR)/reports
	@echo "patch plan of $(ECO2_NAME)"
	@python3 flow/lib/spare_patch.py --plan $(ECO2_PLAN) --netlist $(ECO2_START_NETLIST) --def $(ECO2_START_DEF) \
	  --lef $(ECO2_LEFS) --liberty $(EQ_LIBS) --tcl $(ECO2_PLAN_DIR)/plan.tcl --nets $(ECO2_PLAN_DIR)/nets.txt \
	  --used $(ECO2_PLAN_DIR)/spares_used.txt --report $(ECO2_PLAN_DIR)/plan.rpt > $(ECO2_LAYOUT_DIR)/logs/9_plan.log 2>&1 \
	  || { cat $(ECO2_LAYOUT_DIR)/logs/9_plan.log; exit 1; }
	@cp $(ECO2_PLAN_DIR)/plan.rpt $(ECO2_LAYOUT_DIR)/reports/eco2_plan.rpt
	@$(call eco2_layout,metal_eco_patch)
	@grep "patch applied" $(ECO2_LAYOUT_DIR)/logs/9_metal_eco_patch.log

# the proof of the planned netlist against the patched synthesis
$(ECO2_PLAN_DIR)/proof.log: $(ECO2_PLAN_DIR)/planned.v $(ECO2_NETLIST)
	@echo "proof of the patch plan"
	@$(call eq_compare,$(ECO2_PLAN_DIR)/proof,$(ECO2_NETLIST),$(ECO2_PLAN_DIR)/planned.v,$(ECO2_PLAN_DIR)/differ.txt) \
	  > $@.new 2>&1; status=$$?; cat $@.new; \
	  if [ $$status -ne 0 ]; then echo "patch plan: not proved (exit $$status)"; exit 1; fi
	@mv $@.new $@
	@cp $@ $(ECO2_LAYOUT_DIR)/reports/eco2_plan_proof.log

# the proof must find the released netlist different at one of the two changed registers, and
# the plan must refuse a reused net whose function differs from what it claims
ECO2_SELFTEST_DIR := $(ECO2_LAYOUT_DIR)/plan_selftest

eco2-plan-selftest: $(ECO2_PLAN_DIR)/proof.log
	@rm -rf $(ECO2_SELFTEST_DIR) && mkdir -p $(ECO2_SELFTEST_DIR)
	@$(call eq_compare,$(ECO2_SELFTEST_DIR)/proof,$(ECO2_NETLIST),$(ECO2_START_NETLIST),$(ECO2_SELFTEST_DIR)/differ.txt) \
	  > $(ECO2_SELFTEST_DIR)/proof.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "FAIL the released netlist was not found different (exit $$status)"; exit 1; fi
	@grep '^changed' $(ECO2_SELFTEST_DIR)/differ.txt | sed 's/\$$.*//' | sort -u > $(ECO2_SELFTEST_DIR)/differ.sorted
	@test -s $(ECO2_SELFTEST_DIR)/differ.sorted || { echo "FAIL the proof named no changed register"; exit 1; }
	@if grep -v -x -e 'changed u_axil_regfile.bresp_error_q' -e 'changed u_axil_regfile.rdata_q\[8\]' \
	  $(ECO2_SELFTEST_DIR)/differ.sorted; then echo "FAIL the released netlist differs in a register outside the plan"; exit 1; fi
	@sed 's/^changed /  caught: the released netlist differs at /' $(ECO2_SELFTEST_DIR)/differ.sorted
	@sed "s/bits('ra', 11, 0) == 0x004\"/bits('ra', 11, 0) == 0x024\"/" $(ECO2_PLAN) > $(ECO2_SELFTEST_DIR)/alias_plan.json
	@! cmp -s $(ECO2_PLAN) $(ECO2_SELFTEST_DIR)/alias_plan.json || { echo "FAIL the plan damage did not apply"; exit 1; }
	@if python3 flow/lib/spare_patch.py --plan $(ECO2_SELFTEST_DIR)/alias_plan.json --netlist $(ECO2_START_NETLIST) \
	  --def $(ECO2_START_DEF) --lef $(ECO2_LEFS) --liberty $(EQ_LIBS) --tcl $(ECO2_SELFTEST_DIR)/plan.tcl \
	  --nets $(ECO2_SELFTEST_DIR)/nets.txt --used $(ECO2_SELFTEST_DIR)/used.txt --report $(ECO2_SELFTEST_DIR)/alias.rpt \
	  > /dev/null 2>&1; then echo "FAIL the plan accepted a CONFIG decode claimed at 0x024"; exit 1; fi
	@grep -m1 "^FAIL _010164_" $(ECO2_SELFTEST_DIR)/alias.rpt | sed 's/^/  caught: /' | grep . \
	  || { echo "FAIL no net check failure for the CONFIG decode"; exit 1; }
	@echo "patch plan selftest: pass"

# the patch nets are routed in a scratch session with every other net held,
# and their wiring is spliced into the patched DEF
$(ECO2_LAYOUT_DIR)/route.inputs: $(ECO2_LAYOUT_DIR)/plan.inputs $(LAYOUT_SCRIPTS)/metal_eco_route.tcl \
  $(LAYOUT_SCRIPTS)/metal_eco_save.tcl flow/lib/def_splice.py

$(ECO2_LAYOUT_DIR)/9_eco.odb: $(ECO2_LAYOUT_DIR)/route.inputs $(ECO2_PLAN_DIR)/proof.log
	@echo "layout stage metal-only eco"
	@start=$$(date +%s); \
	$(call eco2_layout,metal_eco_route); \
	python3 flow/lib/def_splice.py --patched $(ECO2_PLAN_DIR)/patched.def --scratch $(ECO2_PLAN_DIR)/scratch.def \
	  --nets $(ECO2_PLAN_DIR)/nets.txt --out $(ECO2_PLAN_DIR)/spliced.def || exit 1; \
	$(call eco2_layout,metal_eco_save); \
	echo "layout stage metal-only eco took $$(( $$(date +%s) - start )) s"

# the rest runs release 1.0's final stage and view rules in the change's folders
eco2_make = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO2_LAYOUT_DIR) VIEWS_DIR=$(ECO2_VIEWS_DIR) \
  LAYOUT_NETLIST=$(ECO2_NETLIST) LAYOUT_SDC=$(GRADE_SDC) LAYOUT_SETTINGS=$(GRADE_SETTINGS) \
  LAYOUT_SETTINGS_FILES=$(GRADE_PINS) VIEW_CHECK_PERIOD=1066.6 VIEW_CHECK_REFERENCE=$(GRADE_VIEWS_DIR) \
  LAYOUT_THREADS=$(GRADE_THREADS) DESIGN=$(ECO2_DESIGN) CONFIG=$(ECO2_CONFIG) SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) \
  CHECK_SDC=$(GRADE_SDC) CHECKS_DIR=$(ECO2_DIR)/checks PE_TABLE_DOC=$(ECO2_LAYOUT_DIR)/reports/timing_pe.rst \
  PE_TABLE_NOTES=doc/timing_pe_notes_g7500.rst.in FLOORPLAN_DEF=$(GRADE_LAYOUT_DIR)/1_floorplan.def \
  POWER_UP_TB=$(ECO2_SRC)/tb/power_up_tb.sv SIGNOFF_SELFTESTS= -o $(ECO2_LAYOUT_DIR)/9_eco.inputs

eco2-layout: $(ECO2_LAYOUT_DIR)/9_eco.odb
	@$(eco2_make) signoff-layout views $(ECO2_LAYOUT_DIR)/phmm_engine_10_final.png

eco2-signoff: eco2-layout
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF_OUT)
	@$(MAKE) --no-print-directory eco2-checks

# the grade's own checks on the change's layout, then its spares, the slack
# before and after, the register-file test on the patched copy and the picture
ECO2_FINAL_DEF := $(ECO2_LAYOUT_DIR)/phmm_engine.final.def
ECO2_USED := $(ECO2_PLAN_DIR)/spares_used.txt
ECO2_PICTURE := $(ECO2_LAYOUT_DIR)/phmm_engine_$(ECO2_NAME)_changes.png

eco2-checks:
	@status=0; \
	$(eco2_make) signoff-checks RUN_NAME="$(RUN_NAME)" || status=1; \
	$(eco2_make) spare-check spare-check-selftest SPARE_DEF=$(ECO2_FINAL_DEF) SPARE_USED=$(ECO2_USED) \
	  SPARE_REPORT_DIR=$(ECO2_LAYOUT_DIR)/reports/spares || status=1; \
	$(MAKE) --no-print-directory eco2-plan-selftest || status=1; \
	$(MAKE) --no-print-directory eco2-timing eco2-timing-selftest || status=1; \
	$(MAKE) --no-print-directory regfile-saturation regfile-saturation-selftest REGFILE_RTL=$(ECO2_SRC)/rtl/axil_regfile.sv \
	  REGFILE_DIR=$(ECO2_DIR)/checks/regfile || status=1; \
	$(MAKE) --no-print-directory metal-eco-picture METAL_ECO_START=$(GRADE_LAYOUT_DIR)/phmm_engine.final.def \
	  METAL_ECO_FINAL=$(ECO2_FINAL_DEF) METAL_ECO_USED=$(ECO2_USED) METAL_ECO_PICTURE=$(ECO2_PICTURE) || status=1; \
	$(MAKE) --no-print-directory eco2-masks eco2-masks-selftest || status=1; \
	$(MAKE) --no-print-directory eco2-manifest || status=1; \
	exit $$status

# endpoint slack of the grade and of the change in both modes at SS and FF, with the
# changed registers and the two scan hops that the reused address nets drive
ECO2_TIMING_DIR := $(ECO2_DIR)/checks/timing_compare
ECO2_TIMING_ENDS := 'u_axil_regfile.bresp_error_q*/D' 'u_axil_regfile.rdata_q?8?*/D' \
  'u_axil_regfile.write_address_q?2?*/SI' 'u_axil_regfile.write_data_q?1?*/SI'
eco2_slack = $(call layout_session,$(1)/phmm_engine.final.def,$(if $(filter func,$(3)),$(GRADE_SDC),$(LAYOUT_SHIFT_SDC)),$(4),$(ECO2_TIMING_DIR)/$(2)/$(3)_$(4),CHECK_SPEF=$(1)/phmm_engine.$(if $(filter SS,$(4)),slow,fast).spef,checks/endpoint_slack.tcl)

eco2-timing: override THREADS = 2
eco2-timing:
	@rm -rf $(ECO2_TIMING_DIR) && mkdir -p $(ECO2_TIMING_DIR)/before $(ECO2_TIMING_DIR)/after
	@$(foreach mode,func shift,( $(call eco2_slack,$(GRADE_LAYOUT_DIR),before,$(mode),SS) ) > /dev/null 2>&1 & \
	  ( $(call eco2_slack,$(GRADE_LAYOUT_DIR),before,$(mode),FF) ) > /dev/null 2>&1 & \
	  ( $(call eco2_slack,$(ECO2_LAYOUT_DIR),after,$(mode),SS) ) > /dev/null 2>&1 & \
	  ( $(call eco2_slack,$(ECO2_LAYOUT_DIR),after,$(mode),FF) ) > /dev/null 2>&1 & wait;)
	@python3 checks/slack_compare.py --before $(ECO2_TIMING_DIR)/before --after $(ECO2_TIMING_DIR)/after \
	  --ends $(ECO2_TIMING_ENDS) > $(ECO2_LAYOUT_DIR)/reports/eco2_timing.rpt; status=$$?; \
	  cat $(ECO2_LAYOUT_DIR)/reports/eco2_timing.rpt; exit $$status

# a copy of the grade's slack with one hold end at 3 ps must fail
eco2-timing-selftest:
	@test -f $(ECO2_TIMING_DIR)/before/func_FF.rpt || { echo "FAIL run make eco2-timing first"; exit 1; }
	@rm -rf $(ECO2_TIMING_DIR)/selftest && mkdir -p $(ECO2_TIMING_DIR)/selftest
	@cp $(ECO2_TIMING_DIR)/before/*.rpt $(ECO2_TIMING_DIR)/selftest/
	@sed -i '0,/^min /s/^min [0-9.-]*/min 3.00/' $(ECO2_TIMING_DIR)/selftest/func_FF.rpt
	@if python3 checks/slack_compare.py --before $(ECO2_TIMING_DIR)/before --after $(ECO2_TIMING_DIR)/selftest \
	  > $(ECO2_TIMING_DIR)/selftest/compare.rpt; then echo "FAIL the slack compare passed 3 ps of hold"; exit 1; fi
	@grep -m1 "^FAIL hold in func at FF is 3.0 ps" $(ECO2_TIMING_DIR)/selftest/compare.rpt | sed 's/^/  caught: /' | grep . \
	  || { echo "FAIL no hold failure reported"; exit 1; }
	@echo "slack compare selftest: pass"

# every mask of the change's GDS against the grade's, merged: the held ones must be equal. This
# stands in for the frozen check's M1 item, which counts a new V1 via as an M1 change although its
# M1 enclosure lies on the cell's own pin
ECO2_HELD_MASKS := V0 M1 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 GATE COMP BOUNDARY
ECO2_CHANGED_MASKS := V1 M2 V2 M3 V3 M4
ECO2_MASK_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
ECO2_MASK_DIR := $(ECO2_DIR)/checks/masks
mask_compare = $(STREAM_PYTHON) checks/mask_compare.py --before $(1) --after $(2) --tech $(ECO2_MASK_TECH) \
  --hold $(ECO2_HELD_MASKS) --may-change $(ECO2_CHANGED_MASKS) --threads $(THREADS)

eco2-masks:
	@mkdir -p $(ECO2_MASK_DIR)
	@$(call mask_compare,$(GRADE_LAYOUT_DIR)/phmm_engine.final.gds,$(ECO2_LAYOUT_DIR)/phmm_engine.final.gds) \
	  > $(ECO2_LAYOUT_DIR)/reports/eco2_masks.rpt 2>&1; status=$$?; tail -4 $(ECO2_LAYOUT_DIR)/reports/eco2_masks.rpt; exit $$status

# two small layouts that differ by one M1 box must fail, and by one M2 box must pass
eco2-masks-selftest:
	@rm -rf $(ECO2_MASK_DIR)/selftest && mkdir -p $(ECO2_MASK_DIR)/selftest
	@cd $(ECO2_MASK_DIR)/selftest && $(STREAM_PYTHON) -c 'import klayout.db as db; \
	  exec("def write(name, extra):\n layout = db.Layout(); top = layout.create_cell(\"top\")\n for layer, box in [((19, 0), (0, 0, 100, 20)), ((20, 0), (0, 40, 100, 60))] + extra:\n  top.shapes(layout.layer(*layer)).insert(db.Box(*box))\n layout.write(name)"); \
	  write("start.gds", []); write("m1.gds", [((19, 0), (200, 0, 300, 20))]); write("m2.gds", [((20, 0), (200, 40, 300, 60))])'
	@if $(call mask_compare,$(ECO2_MASK_DIR)/selftest/start.gds,$(ECO2_MASK_DIR)/selftest/m1.gds) \
	  > $(ECO2_MASK_DIR)/selftest/m1.rpt 2>&1; then echo "FAIL the mask compare passed an M1 change"; exit 1; fi
	@grep -m1 "^FAIL held mask M1" $(ECO2_MASK_DIR)/selftest/m1.rpt | sed 's/^/  caught: /' | grep . \
	  || { echo "FAIL no held-mask failure for M1"; exit 1; }
	@$(call mask_compare,$(ECO2_MASK_DIR)/selftest/start.gds,$(ECO2_MASK_DIR)/selftest/m2.gds) \
	  > $(ECO2_MASK_DIR)/selftest/m2.rpt 2>&1 || { echo "FAIL the mask compare refused an M2 change"; exit 1; }
	@echo "mask compare selftest: pass"

# the views with their checksums, and which of them equal release 1.2's
eco2-manifest:
	@cd $(ECO2_VIEWS_DIR) && for view in $$(ls | grep -v -e manifest -e views.sdc | sort); do \
	  reference=$(abspath $(GRADE_VIEWS_DIR))/$$view; \
	  if cmp -s $$view $$reference; then same="equal to release 1.2"; \
	  elif [ "$$(sort $$view | sha256sum)" = "$$(sort $$reference | sha256sum)" ]; then \
	    same="release 1.2's lines in another order"; \
	  else same="changed"; fi; \
	  echo "$$(sha256sum $$view | cut -c1-64)  $$view  $$same"; \
	done > manifest.new && { echo "release 1.3 $(ECO2_NAME) views"; cat manifest.new; } > manifest.txt && rm manifest.new
	@cat $(ECO2_VIEWS_DIR)/manifest.txt

eco2-release: eco2-layout
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(THREADS) --release --out build/signoff/release_$(ECO2_NAME)

clean-eco2:
	rm -rf $(ECO2_DIR) $(ECO2_SIGNOFF_OUT)

.PHONY: eco2-source eco2-bench eco2-synth eco2-plan eco2-plan-selftest eco2-layout eco2-signoff eco2-checks \
  eco2-timing eco2-timing-selftest eco2-masks eco2-masks-selftest eco2-manifest eco2-release clean-eco2

.DEFAULT_GOAL := $(metal_eco_default_goal)
