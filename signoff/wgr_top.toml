# Crawfish-WGR router top: sign-off configuration
include = "signoff/wgr_top.limits.toml"
design  = "design.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"
