# Shale-BLC

Shale-BLC is the local-contrast backlight compensation engine of a display pipe, hardened as one flat ASAP7
macro, `shale_blc`, at 941 ps (1.0625 GHz). It measures a 32 x 32 block-mean luma grid of every frame, smooths
it with a 5 x 5 bilateral filter, and corrects the next frame with a 16-tap weighted gain per pixel, one pixel per
cycle. Configuration arrives over a byte-wide register ring at 100 MHz. The design is specified in
[doc/specification.rst](doc/specification.rst), its ports and registers in [doc/interface.rst](doc/interface.rst).

![placed layout](runs/placed.png)

The block is **not signed off**. It is placed with scan; the clock tree, routing and the whole sign-off run are
still open.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| compute clock at SS, 5% OCV | 941 ps, WNS >= 0 | +62.1 ps after placement, ideal clocks | r02, 4cb10be |
| hold at FF | met | not timed yet (no clock tree) | |
| throughput | >= 1.06 Gpixel/s | 1.0623 | bench `workload`, 648a768 |
| latency | <= 24 cycles | 18 | bench `workload`, 648a768 |
| cells | about 50,000 at the chosen taps | 48,881 at 16 taps | r01, 4cb10be |
| scan | 16 chains, balanced | 16 chains stitched by location | r02, 4cb10be |
| clock insertion delay, skew at SS | <= 350 ps, <= 80 ps | not built yet | |
| SLVT share | <= 28% of cells | 0% (LVT only) | r01, 4cb10be |
| idle, half-load power | <= 15%, <= 60% of full | not measured yet | |
| gated flops | >= 92% | not measured yet | |
| outline | 1.6:1 at 52% | 203.04 x 126.90 um die, 52.1% at the floorplan | r02, 4cb10be |
| pin sides | pixels in west, out east, ring and scan north | met (floorplan check) | r02, 4cb10be |
| layers | signals M1-M7, power M8-M9 | set in the flow; not routed yet | |
| static IR drop | <= 2.5% per rail | not run | |

Runs and their records are in [runs/](runs/runs.rst), and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Building and testing

The tools are named in [tools/README.rst](tools/README.rst), with their versions and the step that each runs. The
project also needs the `signoff` command, which is the sign-off of this block, OpenROAD (pictures), Python 3 and
GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the bench, coverage and mutants under `signoff`, the flow through detailed placement with its own checks,
the equivalence proof of the placed netlist and the early sign-off of the placed design. `make dplace` builds the
placed database in `build/`.
