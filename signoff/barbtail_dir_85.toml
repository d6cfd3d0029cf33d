include = ["signoff/barbtail_dir_85.limits.toml", "signoff/barbtail_dir.power.toml", "signoff/barbtail_dir.common.toml"]
design = "design_85.json"

[vars]
func_sdc = "constraints/barbtail_dir_85.func.sdc"
layout_dir = "build/flow"
