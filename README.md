# Shale-BLC

Shale-BLC is the local-contrast backlight compensation engine of a display pipe, hardened as one flat ASAP7
macro, `shale_blc`, at 941 ps (1.0625 GHz). It measures a 32 x 32 block-mean luma grid of every frame, smooths
it with a 5 x 5 bilateral filter, and corrects the next frame with a 16-tap weighted gain per pixel, one pixel per
cycle. Configuration arrives over a byte-wide register ring at 100 MHz. The design is specified in
[doc/specification.rst](doc/specification.rst), its ports and registers in [doc/interface.rst](doc/interface.rst).

![routed layout of release 1.1](runs/layout_1.1.png)

This is release 1.1. It takes the BT.2020 luma weights, Y = (67R + 174G + 15B + 128) / 256, and was
made as an ECO on the routed database of release 1.0, not by running the flow again. Both releases are
**signed off**: one `make signoff` from a clean clone (run r10, commit 4e285d8) rebuilt release 1.0 from the
committed files, built the 1.1 database from its final database, and gave SIGNOFF PASS for both configurations,
`signoff/shale_blc.toml` and `signoff/shale_blc_eco1.toml`; the project's own checks of both passed in the same
call. The RTL is frozen (see the specification, "RTL freeze"); the 1.1 change to the RTL, model and testbench
stands as the patches in [eco/](eco/), which make applies to a copy in `build/eco1/tree`. The SRAMs have only a
typical timing view, so every figure that rests on them (their paths, power and the IR drop) is an estimate.
Release notes are in [doc/release_notes.rst](doc/release_notes.rst), and the ECO's record in
[runs/r10_eco_luma.rst](runs/r10_eco_luma.rst).

Release 1.0 (run r09, commit 9d0fd91) is the same block with the weights 54, 183 and 19. Its RTL,
scripts and configuration are unchanged, and `make signoff` still rebuilds and signs it off; its figures differ
from those below in setup slack at SS (+43.2 ps) and in the synthesized cells (48,380).

Releases are identified by commit. A release is named by the commit at which its signed-off run was made and by
the commit that records that run:

| release | signed-off run | run made at commit | recorded by commit |
|---|---|---|---|
| 1.1 | r10 | 4e285d8 | 082abe5 |
| 1.0 | r09 | 9d0fd91 | 7131461 |

## Targets

Release 1.1, run r10, commit 4e285d8:

| target | limit | measured |
|---|---|---|
| compute clock at SS, 5% OCV, setup | 941 ps, slack >= 0 | +22.8 ps (func), +4,745.8 ps (shift) |
| hold at FF | slack >= 0 | +7.4 ps (func), +7.4 ps (shift) |
| throughput | >= 1.06 Gpixel/s | 1.0623 (bench `workload`) |
| latency | <= 24 cycles | 18 (bench `workload`) |
| cells | about 50,000 at the chosen taps | 48,871 synthesized from the patched RTL; 52,791 placed logic cells, 56,291 with tap and end cells |
| ECO | goals of its own: added <= 240, removed <= 143, nets rerouted <= 490 | 159 added, 143 removed, 0 moved or resized, 489 nets rerouted, 0 router violations |
| scan | 16 balanced chains | 16 chains of 646 to 647 flops, shifted in simulation |
| clock insertion delay at SS | <= 350 ps | 252.2 ps |
| clock skew at SS | <= 80 ps | 35.9 ps |
| SLVT share | <= 28% of cells | 0% |
| gated flops | >= 92% | 98.9% |
| half-load, idle power | <= 60%, <= 15% of full | 53.8%, 6.0% of 18.96 mW (routed, extracted, TT) |
| outline | 1.6:1 at 52% | 203.04 x 126.90 um die (25,766 um2), 51.9% at the floorplan |
| pin sides | pixels in west, out east, ring and scan north | met, the same pins as 1.0 |
| layers | signals M1-M7, power M8-M9 | signals M2-M7; M9 straps, M8 over the SRAMs and in the ring |
| static IR drop | <= 2.5% per rail | VDD 1.44%, VSS 1.21% |
| DRC, LVS | no class beyond a stock block's | pass |

Clock insertion delay and skew are the project's own check at SS over every flop, latch and SRAM clock pin; the
sign-off command's own figures are 231.6 ps of latency and 30.5 ps of skew. The power-ratio report of 1.1 is
[runs/power_ratios_1.1.txt](runs/power_ratios_1.1.txt) (1.0: [runs/power_ratios.txt](runs/power_ratios.txt)),
and the sign-off excerpts are [runs/signoff_1.1.txt](runs/signoff_1.1.txt) and
[runs/signoff_final.txt](runs/signoff_final.txt) (1.0). The hand-off views of 1.1 (LEF abstract, Liberty at SS,
TT and FF, shift-mode Liberty at SS and FF) are in [views/1.1/](views/1.1/), those of 1.0 in [views/](views/),
and the integration notes in [doc/integration.rst](doc/integration.rst).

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
placed design; then, for release 1.1, the patched bench on the patched RTL under the ECO configuration and the
luma run that must fail on the 1.0 RTL. `make final` builds the routed database and GDS in `build/`, `make views` the hand-off views, and
`make signoff` rebuilds everything, runs the whole sign-off, the project's own checks and `make reports` (cell
breakdown and worst paths). Each layout stage saves its database and runs again only when the content of its
inputs changes; `make eco` repeats the timing repair on the routed layout alone. `make eco1` builds the 1.1
database from the final database of 1.0, `make eco1-views` its views and `make eco1-checks` the project's own
checks on it.
