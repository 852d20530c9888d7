include = "signoff/phmm_engine.limits.toml"
design = "designs/phmm_engine.json"

[files]
synth = "build/synth/phmm_engine.v"
def = "build/layout/phmm_engine.final.def"
gds = "build/layout/phmm_engine.final.gds"

[[mode]]
name = "func"
sdc = ["constraints/phmm_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phmm_engine.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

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

# findings of the design review, each put back into a copy of the RTL or its SRAM model
[[fault]]
name = "r1_table_reload"
patch = "tests/cases/faults/r1_table_reload.patch"
fails = "bench:run/test=table_reload"

[[fault]]
name = "r2_sram_merge"
patch = "tests/cases/faults/r2_sram_merge.patch"
fails = "bench:run/test=edges"

[[fault]]
name = "r5_in_packet_reset"
patch = "tests/cases/faults/r5_in_packet_reset.patch"
fails = "bench:run/test=core_reset,then=core_reset_table"

[[fault]]
name = "r6_divider_reset"
patch = "tests/cases/faults/r6_divider_reset.patch"
fails = "bench:run/test=registers"

[[fault]]
name = "s1_table_valid_kept"
patch = "tests/cases/faults/s1_table_valid_kept.patch"
fails = "bench:run/test=core_reset,then=core_reset_table"

[[fault]]
name = "s2_unreserved_score"
patch = "tests/cases/faults/s2_unreserved_score.patch"
fails = "bench:run/test=output_block"

[[fault]]
name = "s3_raw_pin_gate"
patch = "tests/cases/faults/s3_raw_pin_gate.patch"
fails = "bench:run/test=axil_reset,then=power_on_minimum"
