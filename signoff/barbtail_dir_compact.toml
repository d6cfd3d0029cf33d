include = ["signoff/barbtail_dir_compact.limits.toml", "signoff/barbtail_dir_compact.power.toml", "signoff/barbtail_dir.common.toml"]
design = "design_compact.json"

[vars]
func_sdc = "constraints/barbtail_dir.func.sdc"
layout_dir = "build/compact/flow"
