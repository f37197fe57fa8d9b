# Crawfish-WGR router top: sign-off configuration
include = "signoff/wgr_top.limits.toml"
design  = "design.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement and the clock gates' test enables follow scan_en"
