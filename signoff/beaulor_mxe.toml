include = "signoff/beaulor_mxe.limits.toml"
design = "design.json"
