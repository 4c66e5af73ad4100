# Retimer top-level sign-off of the release: the top laid out on the routed
# partition, against release 1.3's top
include = "signoff/retimer_top_common.toml"
name = "retimer_top"

[files]
synth = "build/synth/retimer_top/synth.v"
def = "build/retimer_top/final/retimer_top.def"
gds = "build/retimer_top/final/retimer_top.gds"

# Hardened lane partition
[[macro]]
name = "lane_quad"
lef = "build/lane_quad/views/lane_quad.lef"
gds = "build/lane_quad/final/lane_quad.gds"
lib = { SS = "build/lane_quad/views/lane_quad_SS.lib", TT = "build/lane_quad/views/lane_quad_TT.lib", FF = "build/lane_quad/views/lane_quad_FF.lib" }

# The start is release 1.3's top, built by make at its own commit. The top is
# laid out again for the RTL changes, so only what chip integration sees of
# it is kept.
[frozen]
start = "build/release_1_3/build/retimer_top/final/retimer_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top is laid out again for its RTL changes; its ports, pins, pin order and outline stay those of release 1.3"
