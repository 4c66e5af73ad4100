# Retimer top-level sign-off of release 1.2: the release 1.1 top layout, unchanged,
# over the partition of the functional ECO
include = "signoff/retimer_top_common.toml"
name = "retimer_top"

[files]
synth = "build/synth/retimer_top/synth.v"
def = "build/retimer_top/final/retimer_top.def"
gds = "build/retimer_top/eco/retimer_top.gds"

# Hardened lane partition of release 1.2
[[macro]]
name = "lane_quad"
lef = "build/lane_quad_eco/views/lane_quad.lef"
gds = "build/lane_quad_eco/final/lane_quad.gds"
lib = { SS = "build/lane_quad_eco/views/lane_quad_SS.lib", TT = "build/lane_quad_eco/views/lane_quad_TT.lib", FF = "build/lane_quad_eco/views/lane_quad_FF.lib" }

# The top's own layout is that of release 1.1, built on the 1.1 partition's views. Sign-off
# refuses a start equal to the final layout, so the start is the top's database before fill,
# and every kind is kept but the base layers, which count the fill cells.
[frozen]
start = "build/retimer_top/5_eco.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "release 1.2 changes only the partition; the top's cells, wires and pins stay as built for 1.1"
