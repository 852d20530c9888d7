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
except = [
  "_082455_", "_082456_", "_082457_", "_082458_", "_082459_", "_082461_", "_082462_", "_082464_",
  "_082465_", "_082466_", "_082468_", "_082469_", "_082472_", "_082473_", "_082474_", "_082475_",
  "_082478_", "_082479_", "_082480_", "_082481_", "_082482_", "_082483_", "_082489_", "_082490_",
  "_082491_", "_082492_", "_082493_", "_082494_", "_082495_", "_082496_", "_082497_", "_082498_",
  "_082499_", "_082500_", "_082501_", "_082502_", "_082503_", "_082504_", "_082505_", "_082506_",
  "_082507_", "_082508_", "_082509_", "_082510_", "_082511_", "_082512_", "_082513_", "_082514_",
  "_082515_", "_082516_", "_082517_", "_082518_", "_082519_", "_082520_", "_082521_", "_082522_",
  "_082523_", "_082524_", "_082525_", "_082526_", "_082527_", "_082528_", "_082529_", "_082530_",
  "_082531_", "_082532_", "_082533_", "_082534_", "_082535_", "_082536_", "_082537_", "_082538_",
  "_082539_", "_082540_", "_082541_", "_082542_", "_082543_", "_082544_", "_082545_", "_082546_",
  "_082547_", "_082548_", "_082549_", "_082550_", "_082551_", "_082552_", "_082553_", "_082554_",
  "_082555_", "_082556_", "_082557_", "_082558_", "_082560_", "_082561_", "_082562_", "_082563_",
  "_082564_", "_082565_", "_082566_", "_082567_", "_082568_", "_083707_", "_083711_", "_083712_",
  "_083716_", "_083718_", "_083719_", "_083720_", "_083721_", "remap2236",
  "u_axil_regfile.underflow_*", "u_axil_regfile.clear_underflow_count_q*",
  "u_score_accumulator.event_underflow_transferred*", "u_score_accumulator.score_underflow*",
  "u_score_accumulator.spare_underflow*",
]
reason = "release 1.1 adds UNDERFLOW_COUNT as a functional eco: 110 gates of the released read-data and response cones lose every load and are removed, and 39 flops are added on existing clock leaves"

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
