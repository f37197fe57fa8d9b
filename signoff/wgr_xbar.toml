# Crawfish-WGR crossbar: sign-off configuration
# The port limits are written from the budget version in use
include = ["signoff/wgr_xbar.limits.toml", "signoff/wgr_xbar_ports.toml"]
design = "designs/wgr_xbar.json"

[[mode]]
name = "func"
sdc = ["constraints/wgr_xbar_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wgr_xbar_shift.sdc"]

# The slices' SRAMs, which the top-level bench simulates around the crossbar
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# The crossbar alone, which reaches every input and output pair
[[extra_bench]]
top      = "wgr_xbar_tb"
files    = ["tb/wgr_xbar_tb.sv"]
plusargs = ["+test=pairs", "+test=rate", "+test=hotspot", "+test=stall", "+test=link", "+test=reset",
            "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]

[files]
synth = "build/flow/wgr_xbar/1_synth.v"
odb = "build/flow/wgr_xbar/6_final.odb"
gds = "build/flow/wgr_xbar/6_final.gds"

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
