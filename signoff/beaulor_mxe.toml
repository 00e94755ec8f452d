include = ["signoff/beaulor_mxe.limits.toml", "flow/beaulor_mxe/bumps.toml"]
design = "design.json"

[files]
synth = "build/beaulor_mxe/synth/beaulor_mxe.v"
def = "build/beaulor_mxe/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/beaulor_mxe_func.sdc", "constraints/beaulor_mxe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beaulor_mxe_shift.sdc", "constraints/beaulor_mxe.sdc"]

[[macro]]
name = "mxe_tile"
lef = "build/beaulor_mxe/views/mxe_tile.lef"
lib = { slow = "build/beaulor_mxe/views/mxe_tile_SS.lib", typical = "build/beaulor_mxe/views/mxe_tile_TT.lib", fast = "build/beaulor_mxe/views/mxe_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
