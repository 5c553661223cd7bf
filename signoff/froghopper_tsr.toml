include = "signoff/froghopper_tsr.limits.toml"
design = "designs/froghopper_tsr.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/froghopper_tsr/1_synth.v"
def = "build/froghopper_tsr/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/froghopper_tsr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/froghopper_tsr.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "service_group"
lef = "build/service_group/views/service_group.lef"
lib = { slow = "build/service_group/views/service_group_slow.lib", typical = "build/service_group/views/service_group_typical.lib", fast = "build/service_group/views/service_group_fast.lib" }

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "both resets are asynchronous pins, each taken by a two-stage synchronizer of its own clock"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
