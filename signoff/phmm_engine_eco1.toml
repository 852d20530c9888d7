include = "signoff/phmm_engine.limits.toml"
design = "designs/phmm_engine_eco1.json"

[files]
synth = "build/eco1/synth/phmm_engine.v"
def = "build/eco1/layout/phmm_engine.final.def"
gds = "build/eco1/layout/phmm_engine.final.gds"

[[mode]]
name = "func"
sdc = ["constraints/phmm_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phmm_engine.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco1/src/rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/src/rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco1/src/rtl/models/fakeram7_128x64.sv"]

# scan is stitched by the layout flow, so only the functional mode is compared
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight scan chains are swapped in and stitched by location after placement"

# the register file answers OKAY (00) or SLVERR (10) only
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register file answers only OKAY or SLVERR, so bit 0 of each response is always 0"

# only CONTROL.enable and STATUS.error take write data
[[allow]]
what = "unread_input"
names = ["s_axil_wdata[2]", "s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "the writable fields are CONTROL bit 0 and STATUS bit 1; a counter clears on any write whatever its data"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "both resets are asynchronous at their pins and pass a two-flop synchronizer in their own domain"

# the eco on release 1.0's final database. The cells that it removes are the
# gates of the released cones that the new ones leave without a load (the
# layout stage's report lists them), and the flops that it adds join the
# clock tree as new sinks.
[frozen]
start = "build/layout/phmm_engine.final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the removed gates are those of release 1.0's layout, listed by make eco-frozen-list
except = [
  "_048872_", "_048891_", "_049205_", "_049206_", "_049208_", "_049209_", "_049210_", "_049211_",
  "_049212_", "_049213_", "_049215_", "_049216_", "_049217_", "_082630_", "_082631_", "_082632_",
  "_082633_", "_082635_", "_082637_", "_082638_", "_082641_", "_082642_", "_082645_", "_082646_",
  "_082647_", "_082648_", "_082649_", "_082653_", "_082654_", "_082655_", "_082656_", "_082657_",
  "_082658_", "_082659_", "_082660_", "_082661_", "_082662_", "_082663_", "_082664_", "_082665_",
  "_082666_", "_082667_", "_082668_", "_082669_", "_082670_", "_082671_", "_082672_", "_082673_",
  "_082674_", "_082675_", "_082676_", "_082677_", "_082678_", "_082679_", "_082680_", "_082681_",
  "_082682_", "_082683_", "_082684_", "_082685_", "_082686_", "_082687_", "_082688_", "_082689_",
  "_082690_", "_082691_", "_082692_", "_082693_", "_082694_", "_082695_", "_082696_", "_082697_",
  "_082698_", "_082699_", "_082700_", "_082701_", "_082702_", "_082703_", "_082704_", "_082705_",
  "_082706_", "_082707_", "_082708_", "_082709_", "_082710_", "_082711_", "_082712_", "_082713_",
  "_082714_", "_082715_", "_082716_", "_082717_", "_082718_", "_082719_", "_082720_", "_082721_",
  "_082722_", "_082723_", "_082724_", "_082726_", "_082727_", "_082728_", "_082729_", "_082730_",
  "_082731_", "_082732_", "_082733_", "_082734_", "_082735_", "_082736_", "_082737_", "_082738_",
  "_082739_", "_082740_", "_082741_", "_082742_", "_082743_", "_082745_", "_082746_", "_082747_",
  "_082748_", "_082749_", "_082750_", "_082751_", "_082752_", "_082753_", "_082754_", "_082755_",
  "_083942_", "_083946_", "_083947_", "_083951_", "_083953_", "_083954_", "_083955_", "_083956_",
  "_083957_",
  "u_axil_regfile.underflow_*", "u_axil_regfile.clear_underflow_count_q*",
  "u_score_accumulator.event_underflow_transferred*", "u_score_accumulator.score_underflow*",
  "u_score_accumulator.spare_underflow*",
]
reason = "release 1.1 adds UNDERFLOW_COUNT as a functional eco: 137 gates of the released read-data and response cones lose every load and are removed, and 39 flops are added on existing clock leaves"

# bounds from the patched copy's synthesis, derived in runs/e3_functional_eco.rst: its cones
# carry 376 cells, and release 1.0 placed 1.193 cells for each synthesized one
[[goal]]
figure = "cells_added"
max = 449

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 898

# the new counter's faults, each planted in the patched copy
[[fault]]
name = "u1_error_underflow"
patch = "eco/eco1/faults/u1_error_underflow.patch"
fails = "bench:run/test=underflow"

[[fault]]
name = "u2_spare_mark"
patch = "eco/eco1/faults/u2_spare_mark.patch"
fails = "bench:run/test=underflow"
