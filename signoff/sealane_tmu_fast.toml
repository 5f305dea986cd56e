include = ["signoff/sealane_tmu_fast.limits.toml", "signoff/power_sources_fast.toml"]
design = "fast/design.json"

[files]
synth = "build/fast/1_synth.v"
odb = "build/fast/6_final.odb"
gds = "build/fast/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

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
names = [
    "fill_req_data[0]", "fill_req_data[1]", "fill_req_data[2]", "fill_req_data[3]",
    "fill_req_data[4]", "fill_req_data[5]", "fill_req_data[48]", "fill_req_data[49]",
    "fill_req_data[50]", "fill_req_data[51]", "fill_req_data[52]", "fill_req_data[53]",
    "fill_req_data[54]", "fill_req_data[55]", "fill_req_data[56]", "fill_req_data[57]",
    "fill_req_data[58]", "fill_req_data[59]", "fill_req_data[60]", "fill_req_data[61]",
    "fill_req_data[62]", "fill_req_data[63]"
]
reason = "a fill request carries a 64-byte line address, so bits 5:0 are zero, and bits 63:48 are reserved and zero, as the interface specification's section Mask fill request and return states"

[[allow]]
what = "unread_input"
names = [
    "req_data[67]", "req_data[71]", "req_data[72]", "req_data[73]", "req_data[74]",
    "req_data[75]", "req_data[76]", "req_data[77]", "req_data[78]", "req_data[79]",
    "req_data[80]", "req_data[81]", "req_data[82]", "req_data[83]", "req_data[84]",
    "req_data[85]", "req_data[86]", "req_data[87]", "req_data[88]", "req_data[89]",
    "req_data[90]", "req_data[91]", "req_data[92]", "req_data[93]", "req_data[94]",
    "req_data[95]", "req_data[96]", "req_data[97]", "req_data[98]", "req_data[99]",
    "req_data[100]", "req_data[101]", "req_data[102]", "req_data[103]", "req_data[104]",
    "req_data[105]", "req_data[106]", "req_data[107]", "req_data[108]", "req_data[109]",
    "req_data[110]", "req_data[111]", "req_data[112]", "req_data[113]", "req_data[114]",
    "req_data[115]", "req_data[116]", "req_data[117]", "req_data[118]", "req_data[119]",
    "req_data[120]", "req_data[121]", "req_data[122]", "req_data[123]", "req_data[124]",
    "req_data[125]", "req_data[126]"
]
reason = "bit 67 and bits 126:71 of a request are reserved in both request kinds and ignored, as the interface specification's section Requests states"

# The clock tree's targets at SS on the routed database, from the specification's section
# Clock tree: register skew and insertion (the mean register arrival), as sign-off's clocks
# check measures them
[[goal]]
figure = "clock_skew_ns"
max = 0.050

[[goal]]
figure = "clock_latency_ns"
max = 0.350
