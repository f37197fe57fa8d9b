# Crawfish-WGR engine slice: sign-off configuration
include = "signoff/wgr_slice.limits.toml"
design = "designs/wgr_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/wgr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wgr_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Port budgets, version 1: every port at least the lowest, named ones more
[[timing.port]]
name = "*"
input_ns = [0.0, 0.454]
output_ns = [0.0, 0.454]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "xb_*"
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

[[timing.port]]
name = "eng_*"
input_ns = [0.0, 0.454]
output_ns = [0.0, 0.454]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]

[[timing.port]]
name = "prs_*"
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]

[files]
synth = "build/flow/wgr_slice/1_synth.v"
odb = "build/flow/wgr_slice/6_final.odb"
gds = "build/flow/wgr_slice/6_final.gds"

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement; the clock gates' test enables follow scan_en"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "scan_mode is part of every level's test port set and selects nothing inside a partition, whose flops all shift on scan_en"
