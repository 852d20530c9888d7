include = "signoff/phmm_engine_g7500.limits.toml"
design = "designs/phmm_engine_g7500.json"

[files]
synth = "build/g7500/synth/phmm_engine.v"
def = "build/g7500/layout/phmm_engine.final.def"
gds = "build/g7500/layout/phmm_engine.final.gds"

[[mode]]
name = "func"
sdc = ["constraints/phmm_engine_g7500.func.sdc"]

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

# a drop-in for the 800 MHz grade: the chip top takes either, so the ports, pins,
# pin order and outline are release 1.0's, while cells, macros and wires are new
[frozen]
start = "build/layout/phmm_engine.final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 937.5 MHz grade is laid out afresh as a drop-in for the 800 MHz grade, so only its ports, pins, pin order and outline are release 1.0's"
