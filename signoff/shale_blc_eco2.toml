# release 1.3.1: the black-level pass-through as a metal-only change on the routed database of release
# 1.3, made by rewiring spare cells only
include = "signoff/shale_blc_1220.limits.toml"
design = "build/eco2/design.json"

[files]
synth = "build/eco2/tree/build/synth/shale_blc.v"
def = "build/eco2/tree/build/final.def"
gds = "build/eco2/tree/build/final.gds"

# every base layer, the first metal and the two top ones are those of release 1.3, and so are the pins and
# the clock tree; only the wires and vias of M2 to M7 may change, and the V1 vias of the change's nets on
# their cells' M1 pins
[frozen]
start = "build/spare/tree/build/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M8", "M9", "V8"]
# the 23 of the 25 nets of the nets_rerouted goal whose M1 wiring the change alters: the bit nets, the
# select's QN net, the register's old D net, the new nets and the tie nets (runs/r19_eco2_frozen.rst); the
# other two bit nets, _022046_ and _023084_, take their new V1 via where a tie net's via stood on the same
# pin, so their M1 wiring shows no change and the check refuses their names
except = [
    "_002431_",
    "_011159_",
    "_014491_",
    "_014913_",
    "_016306_",
    "_016570_",
    "_020839_",
    "_020840_",
    "_022047_",
    "_022922_",
    "_022923_",
    "_023083_",
    "eco2_lit_0",
    "eco2_lit_1",
    "eco2_unity",
    "eco2_zero_0",
    "eco2_zero_1",
    "eco2_zero_2",
    "eco2_zero_3",
    "spare_c002_tie_0_net",
    "spare_c002_tie_1_net",
    "spare_c061_tie_0_net",
    "spare_c061_tie_1_net",
]
reason = "a metal-only change: the spare gates that it uses were placed in release 1.3's base, and the change's nets are routed on M2 to M7 alone. Every ASAP7 cell pin is on M1, so each pin that the change joins to a net or takes from one gains or loses a V1 via, whose M1 enclosure lies inside the pin; those vias are M1 wiring of the listed nets. The merged M1, M8, V8 and M9 masks of the two layouts are compared whole by make eco2-masks"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the nets whose pins the change alters (runs/r17_spares.rst)
[[goal]]
figure = "nets_rerouted"
max = 25

# the tree target, as for release 1.3
[[goal]]
figure = "clock_latency_ns"
min = 0.2266
max = 0.2366

[[mode]]
name = "func"
sdc = ["build/eco2/tree/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/tree/constraints/shift.sdc"]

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
committed = "views/1.3.1/shale_blc.lef"
built = "build/eco2/tree/build/views/shale_blc.lef"

[[rebuilt]]
committed = "views/1.3.1/shale_blc_*.lib"
built = "build/eco2/tree/build/views/shale_blc_*.lib"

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
