include = "signoff/wgr_top.limits.toml"
design = "design.json"
