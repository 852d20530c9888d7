include = "signoff/phmm_engine_sram6.limits.toml"
design = "designs/phmm_engine_sram6.json"
name = "phmm_engine_$variant"

# sram6 is release 1.6; other variants are trial arrangements of its floorplan (runs/s1_sram6_trials.rst)
[vars]
variant = "sram6"

[files]
synth = "build/sram6/synth/phmm_engine.v"
def = "build/$variant/layout/phmm_engine.final.def"
gds = "build/$variant/layout/phmm_engine.final.gds"

[[mode]]
name = "func"
sdc = ["constraints/phmm_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phmm_engine.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/sram6/src/rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/sram6/src/rtl/models/fakeram7_256x256.sv"]

# release 1.5's boundary macro is not placed here; it is listed so that the frozen check can read
# release 1.5's final DEF, its start
[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/src/rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/sram6/src/rtl/models/fakeram7_128x64.sv"]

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

# a derivative of release 1.5 with each boundary bank in one 256x256 SRAM: it keeps release 1.5's
# ports, pin places and outline, so it drops into release 1.5's tile, while its cells, tree and wires
# are laid out anew
[frozen]
start = "build/compact/layout/phmm_engine.final.def"
keep = ["ports", "pins", "outline"]
reason = "release 1.6 keeps release 1.5's outline of 193.536 by 120.96 um and its pins by name, layer and place, so that it drops into release 1.5's tile; only the SRAMs of the boundary row, the cells and the wires change"

# the logic's power at the power corner on the released workload: the total without the SRAMs'
# share, which is their Liberty power and the specification's allowance. Release 1.4's bound, at most
# 90% of release 1.1's 17.476 mW (run R9), derived in runs/l1_power_record.rst, so that the compact
# layout keeps the power recovery
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 15.728

# no more cell area than release 1.1's 7,793.97 um2 (run R9), spare kits included
[[goal]]
figure = "cell_area_um2"
max = 7793.97
