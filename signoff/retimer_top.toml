# Retimer top-level sign-off on the partition it is built on: the routed
# partition, or the placed one for the early checks in CI
include = "signoff/retimer_top_common.toml"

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
