include = "signoff/phmm_engine_g7500.limits.toml"
design = "designs/phmm_engine_g7500_eco2.json"

[files]
synth = "build/g7500_eco2/synth/phmm_engine.v"
def = "build/g7500_eco2/layout/phmm_engine.final.def"
gds = "build/g7500_eco2/layout/phmm_engine.final.gds"

[[mode]]
name = "func"
sdc = ["constraints/phmm_engine_g7500.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phmm_engine.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/g7500_eco2/src/rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/g7500_eco2/src/rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/g7500_eco2/src/rtl/models/fakeram7_128x64.sv"]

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

# release 1.3 changes metal alone on the grade's spare cells: the same cells in the same places, the
# clock tree untouched, and every mask that the patch does not need held. The patch nets reach the
# spares' M1 pins from M2 and climb to M4, and two reused nets (a reset branch and the ID select) had
# M4 wires that are routed again, so V1 to M4 change (runs/k1_metal_eco.rst)
[frozen]
start = "build/g7500/layout/phmm_engine.final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "M1", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.3 is a metal-only eco of the 937.5 MHz grade on its spare cells: two spare gates are rewired and 10 nets routed again between M2 and M4, so cells, clock tree, pins, M1 and the masks from V4 up are release 1.2's"

# bounds of the patch, derived in runs/k1_metal_eco.rst: 2 new output nets, 6 reused input nets,
# 1 net that only loses a load, and the tie nets of the 2 kits used
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 11

# faults of the change, each planted in the patched copy
[[fault]]
name = "f1_config_write_okay"
patch = "eco/eco2/faults/f1_config_write_okay.patch"
fails = "bench:run/test=registers"

[[fault]]
name = "f2_revision_lane"
patch = "eco/eco2/faults/f2_revision_lane.patch"
fails = "bench:run/test=registers"

[[fault]]
name = "f3_revision_alias"
patch = "eco/eco2/faults/f3_revision_alias.patch"
fails = "bench:run/test=registers"

[[fault]]
name = "f4_revision_bits_7_6"
patch = "eco/eco2/faults/f4_revision_bits_7_6.patch"
fails = "bench:run/test=registers"

[[fault]]
name = "f5_revision_bit_1"
patch = "eco/eco2/faults/f5_revision_bit_1.patch"
fails = "bench:run/test=registers"

[[fault]]
name = "f6_read_only_after_first_write"
patch = "eco/eco2/faults/f6_read_only_after_first_write.patch"
fails = "bench:run/test=axil_reset,then=power_on_minimum"

# the checks of a write cut by an AXI4-Lite reset (review row C3): a pending answer to a write to a
# read-only register must be abandoned, not given after the reset
[[fault]]
name = "f7_response_kept_over_reset"
patch = "eco/eco2/faults/f7_response_kept_over_reset.patch"
fails = "bench:run/test=axil_reset,then=power_on_minimum"
