include = ["signoff/barbtail_dir.limits.toml", "signoff/barbtail_dir.power.toml", "signoff/barbtail_dir.common.toml"]
design = "design.json"

[vars]
func_sdc = "constraints/barbtail_dir.func.sdc"
layout_dir = "build/flow"
