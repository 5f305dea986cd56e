include = "signoff/sealane_tmu.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains by placement after synthesis"

[[allow]]
what = "constant_output"
names = ["fill_req_data[63:48]"]
reason = "the upper 16 bits of a fill request are reserved and read as zero by the texture L1"

# Macros, clock tree and the M8 and M9 mesh stay as routed in the base revision
[frozen]
start = "build/flow/6_final.odb"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["mask_cache.fill_wait_q*"]
reason = "the fill wait counter's two flops are the ECO's only new registers, hung on existing clock leaves"

# The ECO's own bounds on the routed database
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
