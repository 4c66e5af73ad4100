# Retimer top-level sign-off on the partition it was built on
include = "signoff/retimer_top_common.toml"

# Partition views: the routed ones, or those of its placement for the early checks in CI
[vars]
quad_views = "build/lane_quad/views"

# Routed and filled top
[files]
synth = "build/synth/retimer_top/synth.v"
def = "build/retimer_top/final/retimer_top.def"
gds = "build/retimer_top/final/retimer_top.gds"

# Hardened lane partition
[[macro]]
name = "lane_quad"
lef = "$quad_views/lane_quad.lef"
gds = "build/lane_quad/final/lane_quad.gds"
lib = { SS = "$quad_views/lane_quad_SS.lib", TT = "$quad_views/lane_quad_TT.lib", FF = "$quad_views/lane_quad_FF.lib" }
