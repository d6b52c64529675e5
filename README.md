# Shale-BLC

Shale-BLC is the local-contrast backlight compensation engine of a display pipe, hardened as one flat ASAP7
macro, `shale_blc`, at 941 ps (1.0625 GHz). It measures a 32 x 32 block-mean luma grid of every frame, smooths
it with a 5 x 5 bilateral filter, and corrects the next frame with a 16-tap weighted gain per pixel, one pixel per
cycle. Configuration arrives over a byte-wide register ring at 100 MHz. The design is specified in
[doc/specification.rst](doc/specification.rst), its ports and registers in [doc/interface.rst](doc/interface.rst).

![routed layout](runs/layout.png)

The block is **signed off**: one `make signoff` from a clean clone (run r09, commit 9d0fd91) built everything from
the committed files and gave SIGNOFF PASS in both modes, and the project's own checks passed in the same call.
The run before it (r08, commit 7b4c790) built the same layout, byte for byte, and gave the same verdict.
The RTL is frozen (see the specification, "RTL freeze"). The SRAMs have only a typical timing view, so every
figure that rests on them (their paths, power and the IR drop) is an estimate. This is release 1.0 (tag `v1.0`); its notes
are in [doc/release_notes.rst](doc/release_notes.rst).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| compute clock at SS, 5% OCV, setup | 941 ps, slack >= 0 | +43.2 ps (func), +4,745 ps (shift) | r09, 9d0fd91 |
| hold at FF | slack >= 0 | +7.4 ps (func), +7.4 ps (shift) | r09, 9d0fd91 |
| throughput | >= 1.06 Gpixel/s | 1.0623 | bench `workload`, r09 |
| latency | <= 24 cycles | 18 | bench `workload`, r09 |
| cells | about 50,000 at the chosen taps | 48,380 synthesized at 16 taps; 52,775 placed logic cells (559 of them hold cells), 56,275 with tap and end cells | r09, 9d0fd91 |
| scan | 16 balanced chains | 16 chains of 646 to 647 flops, shifted in simulation | r09, 9d0fd91 |
| clock insertion delay at SS | <= 350 ps | 252.2 ps | r09, 9d0fd91 |
| clock skew at SS | <= 80 ps | 35.9 ps | r09, 9d0fd91 |
| SLVT share | <= 28% of cells | 0% | r09, 9d0fd91 |
| gated flops | >= 92% | 98.9% | r09, 9d0fd91 |
| half-load, idle power | <= 60%, <= 15% of full | 53.8%, 6.0% of 18.96 mW (routed, extracted, TT) | r09, 9d0fd91 |
| outline | 1.6:1 at 52% | 203.04 x 126.90 um die (25,766 um2), 51.9% at the floorplan | r09, 9d0fd91 |
| pin sides | pixels in west, out east, ring and scan north | met | r09, 9d0fd91 |
| layers | signals M1-M7, power M8-M9 | signals M2-M7; M9 straps, M8 over the SRAMs and in the ring | r09, 9d0fd91 |
| static IR drop | <= 2.5% per rail | VDD 1.44%, VSS 1.20% | r09, 9d0fd91 |
| DRC, LVS | no class beyond a stock block's | pass | r09, 9d0fd91 |

Clock insertion delay and skew are the project's own check at SS over every flop, latch and SRAM clock pin; the
sign-off command's own figures are 231.6 ps of latency and 30.5 ps of skew. The power-ratio report is
[runs/power_ratios.txt](runs/power_ratios.txt), the sign-off excerpt [runs/signoff_final.txt](runs/signoff_final.txt),
and the run record [runs/r08_release.rst](runs/r08_release.rst). The hand-off views (LEF abstract, Liberty at SS,
TT and FF) are in [views/](views/), and the integration notes in [doc/integration.rst](doc/integration.rst).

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
placed design. `make final` builds the routed database and GDS in `build/`, `make views` the hand-off views, and
`make signoff` rebuilds everything, runs the whole sign-off, the project's own checks and `make reports` (cell
breakdown and worst paths). Each layout stage saves its database and runs again only when the content of its
inputs changes; `make eco` repeats the timing repair on the routed layout alone.
