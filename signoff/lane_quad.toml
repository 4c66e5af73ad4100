# Lane partition sign-off
include = "signoff/lane_quad.limits.toml"
design = "designs/lane_quad.json"

# Routed and filled partition
[files]
synth = "build/synth/lane_quad/synth.v"
def = "build/lane_quad/final/lane_quad.def"
gds = "build/lane_quad/final/lane_quad.gds"

# The start is release 1.3's partition, built by make at its own commit
[frozen]
start = "build/release_1_3/build/lane_quad_eco/final/lane_quad.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the partition is laid out again for the receive lane's RTL changes; its ports, pins, pin order and outline stay those of release 1.3, on which the top's floorplan rests"

# Receive lanes, top budget plus its port buffer and strip wiring, from the lane clock pin
[[timing.port]]
name = ["rx_data_*", "rx_sync_*", "rx_valid_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
against = "pin"

# Lane words straight into the deskew macro write pins
[[timing.port]]
name = ["lane_data_*", "lane_valid_*"]
modes = ["func"]
output_ns = [0.0, 0.2]

# Status and register read data into top logic
[[timing.port]]
name = ["lane_down_*", "lane_overflow_*", "quad_active", "reg_rdata*", "reg_ack"]
modes = ["func"]
output_ns = [0.0, 0.55]

# Controls and register bus from top registers
[[timing.port]]
name = ["lane_hold_*", "link_active", "reg_valid", "reg_write", "reg_addr*", "reg_wdata*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.55]

# Scan shift, tester timing plus the top's chain buffers
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.1]
output_ns = [0.0, 2.1]

# Drive and load at every port, clocks too
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/lane_quad_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_quad_shift.sdc"]

# Deskew macro model for the top-level bench that tests this partition
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# Lane skew past the deskew RAM, at the search limit and beyond it
[[extra_bench]]
top = "retimer_tb"
files = ["rtl/deskew_ram.sv", "rtl/deskew_lane.sv", "rtl/deskew_control.sv", "rtl/skp_regen.sv", "rtl/scrambler.sv",
         "rtl/tx_staging.sv", "rtl/config_engine.sv", "rtl/pass_through.sv", "rtl/core_reset_ctrl.sv",
         "rtl/top_registers.sv", "rtl/retimer_top.sv", "tb/retimer_model.sv", "tb/retimer_tb.sv"]
plusargs = ["+test=skew_over +skew=29", "+test=skew_over +skew=34", "+test=lane_core_reset"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n_*"]
modes = ["func"]
reason = "each lane reset asserts asynchronously and releases through its own reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb_*.wgray_reg"]
reason = "Gray write pointer into the core clock, one bit changes per lane clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb_*.rgray_reg"]
reason = "Gray read pointer into the lane clock, one bit changes per core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb_*.overflow_toggle_reg"]
reason = "overflow toggle flips once per dropped word and holds until the next one"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb_*.follow_ack_reg"]
reason = "follow acknowledge level, held until the write side has seen it rise and fall"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_*.u_reset_sync.stage3_reg"]
reason = "reset-done level of each lane, held for at least four lane clocks"

[[crossing]]
scheme = "qualified"
from = ["u_eb_*.entry_reg"]
reason = "buffer words are read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "static"
from = ["seed_select", "scan_mode"]
reason = "tied at the top, or set by the tester before any clock runs"

# Every partition register is read-only or cleared by a write, so no bit of write data is read
[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "a write to a partition register clears it whatever the data; the bus keeps the width of the top's"

# Committed hand-off views against those that make handoff gathers
[[rebuilt]]
committed = "handoff/lane_quad/lane_quad.lef"
built = "build/handoff/lane_quad/lane_quad.lef"

[[rebuilt]]
committed = "handoff/lane_quad/lane_quad_*.lib"
built = "build/handoff/lane_quad/lane_quad_*.lib"

[[rebuilt]]
committed = "handoff/lane_quad/lane_quad_*.sdc"
built = "build/handoff/lane_quad/lane_quad_*.sdc"

[[rebuilt]]
committed = "handoff/lane_quad/*.csv"
built = "build/handoff/lane_quad/*.csv"

[[rebuilt]]
committed = "handoff/lane_quad/scan_order.txt"
built = "build/handoff/lane_quad/scan_order.txt"
