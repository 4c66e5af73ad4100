# Retimer top-level sign-off, what the top's configurations share
include = "signoff/retimer_top.limits.toml"
design = "designs/retimer_top.json"

[[mode]]
name = "func"
sdc = ["constraints/retimer_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/retimer_top_shift.sdc"]

# Scan clock input in func, where it reaches no register
[[timing.port]]
name = ["scan_clk"]
modes = ["func"]
input_ns = [0.0, 0.45]

# Deskew RAM, read from a copy of the kit view without its placeholder energy tables
[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = "build/macros/fakeregfile_32x46.lib"
model = ["models/fakeregfile_32x46.v"]

# Lane skew past the deskew RAM, at the search limit and beyond it
[[extra_bench]]
top = "retimer_tb"
files = ["tb/retimer_model.sv", "tb/retimer_tb.sv"]
plusargs = ["+test=skew_over +skew=29", "+test=skew_over +skew=34", "+test=lane_core_reset"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset asserts and releases through the two-stage synchronizer in the reset control"

[[crossing]]
scheme = "other"
from = ["rx_rst_n_*"]
modes = ["func"]
reason = "each lane reset only passes a port buffer to its partition, whose own sign-off checks the reset_sync behind the pin"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["func"]
reason = "scan_en is 0 in func, so the partitions' chain inputs take nothing; the chains run in shift on SCANCLK alone"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "set by the tester before any clock runs"

# Committed hand-off views against those that make handoff gathers
[[rebuilt]]
committed = "handoff/retimer_top/retimer_top.lef"
built = "build/handoff/retimer_top/retimer_top.lef"

[[rebuilt]]
committed = "handoff/retimer_top/retimer_top_*.lib"
built = "build/handoff/retimer_top/retimer_top_*.lib"

[[rebuilt]]
committed = "handoff/retimer_top/retimer_top_*.sdc"
built = "build/handoff/retimer_top/retimer_top_*.sdc"

[[rebuilt]]
committed = "handoff/retimer_top/*.csv"
built = "build/handoff/retimer_top/*.csv"

[[rebuilt]]
committed = "handoff/retimer_top/scan_order.txt"
built = "build/handoff/retimer_top/scan_order.txt"
