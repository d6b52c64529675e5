# release 1.3.3: release 1.3.1's function with the grid reads held behind the filter's writes and the lines
# that complete a grid row held behind the filter's tail, a new layout with spare cells in its base, built
# in build/order/tree, pin for pin a drop-in for releases 1.2 to 1.3.2
include = "signoff/shale_blc_1220.limits.toml"
design = "build/order/design.json"

[files]
synth = "build/order/tree/build/synth/shale_blc.v"
def = "build/order/tree/build/final.def"
gds = "build/order/tree/build/final.gds"

# the parent takes any release from 1.2 on: the same ports, pins, pin order and outline as release 1.1,
# which releases 1.2 to 1.3.2 keep
[frozen]
start = "build/eco1/tree/build/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3.3 is a new layout of the same block; only the abstract that the parent sees is kept, and it is release 1.1's, which releases 1.2 to 1.3.2 took over"

# the tree target: the mean clock arrival at the registers within 5 ps of release 1.1's 231.6 ps at SS,
# since the neighbours' port flops are balanced to it
[[goal]]
figure = "clock_latency_ns"
min = 0.2266
max = 0.2366

[[mode]]
name = "func"
sdc = ["build/order/tree/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/order/tree/constraints/shift.sdc"]

[power]
workload = "test=workload,period_ns=0.820"
from_ns = "activity_start_ns"
to_ns = "activity_end_ns"
# the parent level continues each M9 strap across the north and south edges of the block,
# so every strap is fed at both of its ends
sources.VDD = [
    ["M9", 7.076, 0.5], ["M9", 7.076, 126.4], ["M9", 15.076, 0.5], ["M9", 15.076, 126.4],
    ["M9", 23.076, 0.5], ["M9", 23.076, 126.4], ["M9", 31.076, 0.5], ["M9", 31.076, 126.4],
    ["M9", 39.076, 0.5], ["M9", 39.076, 126.4], ["M9", 47.076, 0.5], ["M9", 47.076, 126.4],
    ["M9", 55.076, 0.5], ["M9", 55.076, 126.4], ["M9", 63.076, 0.5], ["M9", 63.076, 126.4],
    ["M9", 71.076, 0.5], ["M9", 71.076, 126.4], ["M9", 79.076, 0.5], ["M9", 79.076, 126.4],
    ["M9", 87.076, 0.5], ["M9", 87.076, 126.4], ["M9", 95.076, 0.5], ["M9", 95.076, 126.4],
    ["M9", 103.076, 0.5], ["M9", 103.076, 126.4], ["M9", 111.076, 0.5], ["M9", 111.076, 126.4],
    ["M9", 119.076, 0.5], ["M9", 119.076, 126.4], ["M9", 127.076, 0.5], ["M9", 127.076, 126.4],
    ["M9", 135.076, 0.5], ["M9", 135.076, 126.4], ["M9", 143.076, 0.5], ["M9", 143.076, 126.4],
    ["M9", 151.076, 0.5], ["M9", 151.076, 126.4], ["M9", 159.076, 0.5], ["M9", 159.076, 126.4],
    ["M9", 167.076, 0.5], ["M9", 167.076, 126.4], ["M9", 175.076, 0.5], ["M9", 175.076, 126.4],
    ["M9", 183.076, 0.5], ["M9", 183.076, 126.4], ["M9", 191.076, 0.5], ["M9", 191.076, 126.4],
    ["M9", 199.076, 0.5], ["M9", 199.076, 126.4],
]
sources.VSS = [
    ["M9", 3.076, 0.5], ["M9", 3.076, 126.4], ["M9", 11.076, 0.5], ["M9", 11.076, 126.4],
    ["M9", 19.076, 0.5], ["M9", 19.076, 126.4], ["M9", 27.076, 0.5], ["M9", 27.076, 126.4],
    ["M9", 35.076, 0.5], ["M9", 35.076, 126.4], ["M9", 43.076, 0.5], ["M9", 43.076, 126.4],
    ["M9", 51.076, 0.5], ["M9", 51.076, 126.4], ["M9", 59.076, 0.5], ["M9", 59.076, 126.4],
    ["M9", 67.076, 0.5], ["M9", 67.076, 126.4], ["M9", 75.076, 0.5], ["M9", 75.076, 126.4],
    ["M9", 83.076, 0.5], ["M9", 83.076, 126.4], ["M9", 91.076, 0.5], ["M9", 91.076, 126.4],
    ["M9", 99.076, 0.5], ["M9", 99.076, 126.4], ["M9", 107.076, 0.5], ["M9", 107.076, 126.4],
    ["M9", 115.076, 0.5], ["M9", 115.076, 126.4], ["M9", 123.076, 0.5], ["M9", 123.076, 126.4],
    ["M9", 131.076, 0.5], ["M9", 131.076, 126.4], ["M9", 139.076, 0.5], ["M9", 139.076, 126.4],
    ["M9", 147.076, 0.5], ["M9", 147.076, 126.4], ["M9", 155.076, 0.5], ["M9", 155.076, 126.4],
    ["M9", 163.076, 0.5], ["M9", 163.076, 126.4], ["M9", 171.076, 0.5], ["M9", 171.076, 126.4],
    ["M9", 179.076, 0.5], ["M9", 179.076, 126.4], ["M9", 187.076, 0.5], ["M9", 187.076, 126.4],
    ["M9", 195.076, 0.5], ["M9", 195.076, 126.4],
]

[[rebuilt]]
committed = "views/1.3.3/shale_blc.lef"
built = "build/order/tree/build/views/shale_blc.lef"

[[rebuilt]]
committed = "views/1.3.3/shale_blc_*.lib"
built = "build/order/tree/build/views/shale_blc_*.lib"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain passes from clk flops to ring_clk flops; transparent while clk is low, so the first ring_clk flop takes the value from before the edge whatever the skew between the two trees"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.commit_req"]
to = ["u_cfg_sync.u_request_sync.stage1"]
reason = "commit request, ring_clk to clk, four-phase handshake through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.commit_ack"]
to = ["u_ring_node.u_ack_sync.stage1"]
reason = "commit acknowledge, clk to ring_clk, four-phase handshake through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.g_curve[*].value", "u_ring_node.g_range[*].value", "u_ring_node.g_spatial[*].value", "u_ring_node.g_kernel[*].value", "u_ring_node.width", "u_ring_node.height", "u_ring_node.ratio"]
to = ["u_cfg_sync.cfg_*"]
reason = "staging copy, held still while the commit request is high; the active copy's clock gates open only on the synchronized request"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are synchronous and timed against their own clocks at the port budget; each passes two register stages at the port, and the first clears the port handshakes, so the reset scheme's rule that a first stage feeds only the second does not hold by design"
