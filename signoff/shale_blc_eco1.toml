# release 1.1, the BT.2020 luma weights as an ECO on the routed database of release 1.0
include = "signoff/shale_blc.limits.toml"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/tree/build/synth/shale_blc.v"
def = "build/eco1/tree/build/final.def"
gds = "build/eco1/tree/build/final.gds"

# the list of removed cells is written by make eco1-except from the cone of flow/eco_cone.py,
# and make eco1-except-check compares it with the cone of the current build
[frozen]
start = "build/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the old luma cone of release 1.0 has no reader once the ten luma registers take the new cone, so its cells are removed"
except = [
    "_084393_", "_084394_", "_084395_", "_084396_", "_084397_", "_084398_",
    "_084399_", "_084400_", "_084401_", "_084402_", "_084403_", "_084404_",
    "_084405_", "_084406_", "_084407_", "_084408_", "_084409_", "_084410_",
    "_084412_", "_084413_", "_084414_", "_084416_", "_084417_", "_084418_",
    "_084419_", "_084420_", "_084421_", "_084422_", "_084423_", "_084424_",
    "_084425_", "_084426_", "_084427_", "_084428_", "_084429_", "_084431_",
    "_084432_", "_084433_", "_084434_", "_084435_", "_084436_", "_084437_",
    "_084438_", "_084439_", "_084440_", "_084441_", "_084442_", "_084443_",
    "_084444_", "_084445_", "_084446_", "_084447_", "_084448_", "_084449_",
    "_084450_", "_084451_", "_084452_", "_084453_", "_084456_", "_084457_",
    "_084458_", "_084459_", "_084460_", "_084461_", "_084462_", "_084463_",
    "_084464_", "_084465_", "_084466_", "_084467_", "_084468_", "_084469_",
    "_084470_", "_084471_", "_084472_", "_084473_", "_084474_", "_084475_",
    "_084476_", "_084477_", "_084478_", "_084481_", "_084482_", "_084483_",
    "_084484_", "_084485_", "_084486_", "_084487_", "_084488_", "_084489_",
    "_084490_", "_084491_", "_084492_", "_084493_", "_084494_", "_084495_",
    "_084496_", "_084497_", "_084498_", "_084499_", "_084500_", "_084501_",
    "_084502_", "_084503_", "_084504_", "_084505_", "_084507_", "_084508_",
    "_084509_", "_084510_", "_084511_", "_084512_", "_084513_", "_084514_",
    "_084515_", "_084516_", "_084517_", "_084518_", "_084519_", "_084520_",
    "_084521_", "_084522_", "_084524_", "_084525_", "_084526_", "_084528_",
    "_084529_", "_084530_", "_084531_", "_084532_", "_084533_", "_084534_",
    "_084535_", "_091288_", "_091340_", "_091341_", "remap4136", "remap4137",
    "remap4669", "remap5099", "remap5100", "remap5101", "remap5102",
]

# bounds from the cone before any sign-off of the ECO: the 143 old cells without another reader;
# the new cone's 159 cells and half as many again for repair, 238.5, rounded up to 240; twice the
# cone's 214 nets and 30 leaf nets, 488, rounded up to 490 (runs/r10_eco_luma.rst)
[[goal]]
figure = "cells_removed"
max = 143

[[goal]]
figure = "cells_added"
max = 240

[[goal]]
figure = "nets_rerouted"
max = 490

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"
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
committed = "views/1.1/shale_blc.lef"
built = "build/eco1/tree/build/views/shale_blc.lef"

[[rebuilt]]
committed = "views/1.1/shale_blc_*.lib"
built = "build/eco1/tree/build/views/shale_blc_*.lib"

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
