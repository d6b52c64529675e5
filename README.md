# Shale-BLC

Shale-BLC is the local-contrast backlight compensation engine of a display pipe, hardened as one flat ASAP7
macro, `shale_blc`, at 941 ps (1.0625 GHz). It measures a 32 x 32 block-mean luma grid of every frame, smooths
it with a 5 x 5 bilateral filter, and corrects the next frame with a 16-tap weighted gain per pixel, one pixel per
cycle. Configuration arrives over a byte-wide register ring at 100 MHz. The design is specified in
[doc/specification.rst](doc/specification.rst), its ports and registers in [doc/interface.rst](doc/interface.rst).

![routed layout](runs/layout.png)

The block is **signed off**: the whole run of the `signoff` command on the final layout gave SIGNOFF PASS in
both modes (run r05, commit f14a33c), and the project's own checks pass on the same layout. The RTL is frozen
(see the specification, "RTL freeze"). The SRAMs have only a typical timing view, so every figure that rests on
them (their paths, power and the IR drop) is an estimate.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| compute clock at SS, 5% OCV, setup | 941 ps, slack >= 0 | +21.8 ps (func), +4,768 ps (shift) | r05, f14a33c |
| hold at FF | slack >= 0 | +10.0 ps (func), +9.6 ps (shift) | r05, f14a33c |
| throughput | >= 1.06 Gpixel/s | 1.0623 | bench `workload`, r05 |
| latency | <= 24 cycles | 18 | bench `workload`, r05 |
| cells | about 50,000 at the chosen taps | 48,380 synthesized at 16 taps; 59,839 placed with hold buffers | r05, f14a33c |
| scan | 16 balanced chains | 16 chains of 646 to 647 flops, shifted in simulation | r05, f14a33c |
| clock insertion delay at SS | <= 350 ps | 231.1 ps | r05, f14a33c |
| clock skew at SS | <= 80 ps | 20.0 ps | r05, f14a33c |
| SLVT share | <= 28% of cells | 0% | r05, f14a33c |
| gated flops | >= 92% | 98.9% | r05, f14a33c |
| half-load, idle power | <= 60%, <= 15% of full | 53.5%, 5.3% (routed, extracted, TT) | r05, f14a33c |
| outline | 1.6:1 at 52% | 203.04 x 126.90 um die, 52.1% at the floorplan | r05, f14a33c |
| pin sides | pixels in west, out east, ring and scan north | met | r05, f14a33c |
| layers | signals M1-M7, power M8-M9 | signals M2-M7; M9 straps, M8 over the SRAMs and in the ring | r05, f14a33c |
| static IR drop | <= 2.5% per rail | VDD 1.44%, VSS 1.17% | r05, f14a33c |
| DRC, LVS | no class beyond a stock block's | pass | r05, f14a33c |

The power-ratio report is [runs/power_ratios.txt](runs/power_ratios.txt), and the sign-off excerpt
[runs/signoff_final.txt](runs/signoff_final.txt).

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
