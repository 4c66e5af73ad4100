# Retimer top-level sign-off of release 1.3: the top laid out again on the
# partition of release 1.2, against release 1.2's top
include = "signoff/retimer_top_common.toml"
name = "retimer_top"

[files]
synth = "build/synth/retimer_top/synth.v"
def = "build/retimer_top/final/retimer_top.def"
gds = "build/retimer_top/final/retimer_top.gds"

# Hardened lane partition of release 1.2
[[macro]]
name = "lane_quad"
lef = "build/lane_quad_eco/views/lane_quad.lef"
gds = "build/lane_quad_eco/final/lane_quad.gds"
lib = { SS = "build/lane_quad_eco/views/lane_quad_SS.lib", TT = "build/lane_quad_eco/views/lane_quad_TT.lib", FF = "build/lane_quad_eco/views/lane_quad_FF.lib" }

# The start is release 1.2's top, whose own layout is release 1.1's, rebuilt
# by make from the 1.1 sources (TOP_RELEASE=1.1). Release 1.3 lays the top
# out again from its clock tree, so only what chip integration sees of it is
# kept.
[frozen]
start = "build/retimer_top_1_1/final/retimer_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 recovers hold buffers inside the top; its ports, pins, pin order and outline stay those of release 1.2"
