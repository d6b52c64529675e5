# Shale-BLC

Shale-BLC is the local-contrast backlight compensation engine of a display pipe, hardened as one flat ASAP7
macro, `shale_blc`, at 941 ps (1.0625 GHz). It measures a 32 x 32 block-mean luma grid of every frame, smooths
it with a 5 x 5 bilateral filter, and corrects the next frame with a 16-tap weighted gain per pixel, one pixel per
cycle. Configuration arrives over a byte-wide register ring at 100 MHz. The design is specified in
[doc/specification.rst](doc/specification.rst), its ports and registers in [doc/interface.rst](doc/interface.rst).

![routed layout](runs/layout.png)

The block is **not signed off**. It is routed and streamed to GDS, and the whole sign-off run passes every check
but the static IR drop, one DRC rule at the power grid's via stacks and the record of the figures; these stand in
[signoff/pending](signoff/pending). The RTL is frozen (see the specification, "RTL freeze").

## Targets

| target | limit | measured | run |
|---|---|---|---|
| compute clock at SS, 5% OCV, setup | 941 ps, slack >= 0 | +55.8 ps (func), +4,750 ps (shift) | r03, 6a75bb1 |
| hold at FF | slack >= 0 | +10.2 ps (func), +9.0 ps (shift) | r03, 6a75bb1 |
| throughput | >= 1.06 Gpixel/s | 1.0623 | bench `workload`, r03 |
| latency | <= 24 cycles | 18 | bench `workload`, r03 |
| cells | about 50,000 at the chosen taps | 48,380 synthesized at 16 taps; 61,111 placed with hold buffers | r03, 6a75bb1 |
| scan | 16 balanced chains | 16 chains of 646 to 647 flops, shifted in simulation | r03, 6a75bb1 |
| clock insertion delay at SS | <= 350 ps | 232.9 ps | r03, 6a75bb1 |
| clock skew at SS | <= 80 ps | 31.5 ps | r03, 6a75bb1 |
| SLVT share | <= 28% of cells | 0% | r03, 6a75bb1 |
| gated flops | >= 92% | 98.9% | r03, 6a75bb1 |
| idle, half-load power | <= 15%, <= 60% of full | 1.5%, 51.7% on the placed netlist (r02); routed run below | r02, 109c50c |
| outline | 1.6:1 at 52% | 203.04 x 126.90 um die, 52.1% at the floorplan | r03, 6a75bb1 |
| pin sides | pixels in west, out east, ring and scan north | met | r03, 6a75bb1 |
| layers | signals M1-M7, power M8-M9 | signals M2-M7; straps on M9, ring on M8 | r03, 6a75bb1 |
| static IR drop | <= 2.5% per rail | VDD 3.41%, VSS 8.74% at the window SRAM (open) | r03, 6a75bb1 |
| DRC | no class beyond a stock block's | 2,656 M7.W.2 markers at the grid's via stacks (open) | r03, 6a75bb1 |

Runs and their records are in [runs/](runs/runs.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), and the verification plan in
[doc/verification.rst](doc/verification.rst).

## Building and testing

The tools are named in [tools/README.rst](tools/README.rst), with their versions and the step that each runs. The
project also needs the `signoff` command, which is the sign-off of this block, OpenROAD and KLayout (pictures and
the GDS merge), Python 3, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the bench, coverage and mutants under `signoff`, the flow through detailed placement with the floorplan,
scan-shift, reset and share checks, the equivalence proof of the placed netlist, and the early sign-off of the
placed design. `make final` builds the routed database and GDS in `build/`, and `make signoff` rebuilds everything
and runs the whole sign-off and the project's own checks.
