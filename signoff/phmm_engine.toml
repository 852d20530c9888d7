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

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "both resets are asynchronous at their pins and pass a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
modes = ["shift"]
reason = "in shift mode the reset synchronizers are ordinary chain members and the resets are held inactive"
