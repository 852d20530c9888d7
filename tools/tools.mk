THREADS := 4

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# liberty, slow corner
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef

cell_libs = $(foreach vt,$(1),$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

MACROS := fakeram_256x64 fakeram7_128x64 fakeram_256x128
MACRO_LIBS := $(foreach macro,$(MACROS),$(ASAP7_LIB)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(ASAP7_LEF)/$(macro).lef)

# LVT and SLVT are mapped; RVT is read only for cells that the RTL or the SDC names
SYNTH_VTS ?= LVT SLVT
SYNTH_LIBS = $(call cell_libs,$(SYNTH_VTS))
REFERENCE_LIBS = $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
SYNTH_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(MACRO_LEFS)

# synthesis
SYNTH_TOOL := gatesyn
synth_run = SYNTH_TOP=$(TOP) SYNTH_FILES="$(1)" SYNTH_SDC=$(2) SYNTH_OUT=$(3) \
  SYNTH_PE_COUNT=$(4) SYNTH_LIBS="$(SYNTH_LIBS) $(REFERENCE_LIBS) $(MACRO_LIBS)" \
  SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_THREADS=$(THREADS) \
  $(SYNTH_TOOL) tools/synth.tcl > $(3)/synth.log 2>&1 \
  || { tail -30 $(3)/synth.log; exit 1; }

# equivalence of a netlist with the RTL, in a real folder below build/eq
EQ_LIBS = $(call cell_libs,LVT SLVT RVT) $(MACRO_LIBS)
eq_prove = TOP=$(TOP) RTL_FILES="$(3)" THREADS=$(THREADS) HINTS=$(4) \
  REF_LIBS="$(SYNTH_LIBS) $(REFERENCE_LIBS) $(MACRO_LIBS)" EQ_LIBS="$(EQ_LIBS)" \
  tools/eqcheck/run.sh $(1) $(2)

# two netlists compared register by register; the list names the registers that differ
eq_compare = TOP=$(TOP) EQ_LIBS="$(EQ_LIBS)" THREADS=$(THREADS) tools/eqcheck/compare_netlists.sh $(1) $(2) $(3) $(4)

# simulation of the testbench, one run for each plusargs entry; the kit's model serves the clock gate
SIM_TOOL := poppy
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sim_run = $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) \
  --top $(1) --seed 1 --cache $(3)/cache $(if $(4),--timescale $(4)) -nospecify -v $(SIM_CELLS) $(2)

# the workload on a netlist for its activity: top $(1), files $(2), folder $(3), the part $(4) drawn at
# random in two states at start (registers without a reset hold some value), and every net dumped to $(5)
sim_activity = $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) --top $(1) --seed 1 \
  --cache $(3)/cache --timescale 1ns/1ps -nospecify --two-state=random:1 --two-state-module $(4) -vcd $(5) \
  -v $(SIM_CELLS) $(2)

# layout flow, and the open tool for its pictures; TIMER_HOOK holds the router's own timer
# settings, which the flow and the checks source where a level's settings ask for them
PNR_TOOL := laypnr
TIMER_HOOK := tools/timer.tcl
OPENROAD := openroad
