# The feed points are the crossings of the tile's M5 straps with the top's
# M8 straps, as written by flow/mxe_tile/plan.py.
include = ["signoff/mxe_tile.limits.toml", "flow/mxe_tile/ir_feed_points.toml"]
design = "designs/mxe_tile.json"

[files]
# the synthesized netlist with the spare cells that the layout places
synth = "build/mxe_tile/synth/mxe_tile_spares.v"
def = "build/mxe_tile/layout/results/asap7/mxe_tile/base/6_final.def"
gds = "build/mxe_tile/layout/results/asap7/mxe_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxe_tile_func.sdc", "constraints/mxe_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxe_tile_shift.sdc", "constraints/mxe_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# port budgets of the tile, the top's share of each one-cycle path
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

