# Shale-BLC

Shale-BLC is the local-contrast backlight compensation engine of a display pipe, hardened as one flat ASAP7 macro,
`shale_blc`, at 941 ps (1.0625 GHz) and, as release 1.2, at 820 ps (1.22 GHz). It measures a 32 x 32 block-mean
luma grid of every frame, smooths it with a 5 x 5 bilateral filter, and corrects the next frame with a 16-tap
weighted gain per pixel, one pixel per cycle. Configuration arrives over a byte-wide register ring at 100 MHz. The
design is specified in [doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst).

![routed layout of release 1.2](runs/layout_1.2.png)

This is release 1.2, a speed grade of release 1.1 at 820 ps (1.22 GHz) for a 165 Hz panel: the function of release
1.1, pin for pin a drop-in for it, built from its own synthesis to GDS in `build/grade/tree`. Release 1.2 is
**signed off** by run r16, one `make signoff` in a clean clone of commit ea80760: it gave SIGNOFF PASS for
`signoff/shale_blc_1220.toml`, and, in the same call, for releases 1.0 and 1.1, rebuilt byte for byte, and every
own check of the three releases passed ([runs/r16_release_1.2.rst](runs/r16_release_1.2.rst)). Its layout and
figures are those of runs r13 and r14; run r15 showed that three sign-offs side by side outgrow the machine's
memory, so the third now runs beside the own checks. The grade's changes to
the constraints and the design description stand as the patch in [grade/](grade/), applied after those of
[eco/](eco/). The SRAMs have only a typical timing view, so every figure that rests on them (their paths, power
and the IR drop) is an estimate. Release notes are in [doc/release_notes.rst](doc/release_notes.rst); the grade's
records are [runs/r11_grade_survey.rst](runs/r11_grade_survey.rst), [runs/r12_grade.rst](runs/r12_grade.rst),
[runs/r14_release_1.2.rst](runs/r14_release_1.2.rst) and [runs/r16_release_1.2.rst](runs/r16_release_1.2.rst).

Release 1.1 (run r10, commit 4e285d8) takes the BT.2020 luma weights, Y = (67R + 174G + 15B + 128) / 256, as
an ECO on the routed database of release 1.0 ([runs/r10_eco_luma.rst](runs/r10_eco_luma.rst)); the RTL is
frozen (see the specification, "RTL freeze"), and the 1.1 change to the RTL, model and testbench stands as the
patches in [eco/](eco/), which make applies to a copy in `build/eco1/tree`.

Release 1.0 (run r09, commit 9d0fd91) is the same block with the weights 54, 183 and 19. Its RTL,
scripts and configuration are unchanged, and `make signoff` still rebuilds and signs it off; its figures differ
from those below in setup slack at SS (+43.2 ps) and in the synthesized cells (48,380).

Releases are identified by commit. A release is named by the commit at which its signed-off run was made and by
the commit that records that run:

| release | signed-off run | run made at commit | recorded by commit |
|---|---|---|---|
| 1.2 | r16 | ea80760 | aab54b0 |
| 1.1 | r10 | 4e285d8 | 082abe5 |
| 1.0 | r09 | 9d0fd91 | 7131461 |

## Targets

Release 1.2, run r16, commit ea80760 (the figures of r14, on the same layout), beside release 1.1, run r10,
commit 4e285d8. Where the two limits are the same, one is given.

| target | limit | 1.1 (r10) | 1.2 (r16) |
|---|---|---|---|
| compute clock at SS, 5% OCV, setup | 1.1: 941 ps, 1.2: 820 ps; slack >= 0 | +22.8 ps (func), +4,745.8 ps (shift) | +57.9 ps (func), +4,703.8 ps (shift) |
| hold at FF | slack >= 0 | +7.4 ps (func), +7.4 ps (shift) | +6.8 ps (func), +6.8 ps (shift) |
| throughput | 1.1: >= 1.06, 1.2: >= 1.215 Gpixel/s | 1.0623 (bench `workload`) | 1.219 (bench `workload` at 820 ps) |
| latency | <= 24 cycles | 18 | 18 |
| cells | about 50,000 at the chosen taps | 48,871 synthesized; 52,791 placed | 50,103 synthesized; 55,867 placed |
| tree target (1.2) | mean clock arrival within 5 ps of 1.1's at SS, TT, FF | 231.6 ps (sign-off, SS) | 234.3 ps (sign-off, SS); own check SS 235.2, TT 173.3, FF 138.7 ps |
| ECO (1.1) | added <= 240, removed <= 143, nets rerouted <= 490 | 159, 143, 489; 0 moved or resized | n/a (own layout) |
| scan | 16 balanced chains | 16 chains of 646 to 647 flops, shifted | 16 chains, shifted in simulation |
| clock insertion delay at SS | <= 350 ps | 252.2 ps | 250.3 ps |
| clock skew at SS | <= 80 ps | 35.9 ps | 30.6 ps |
| SLVT share | <= 28% of cells | 0% | 0% (budget of 11,000 cells by unit unspent) |
| gated flops | >= 92% | 98.9% | 98.9% |
| half-load, idle power | <= 60%, <= 15% of full | 53.8%, 6.0% of 18.96 mW | 53.6%, 5.7% of 22.86 mW (at 820 ps) |
| outline | 1.6:1 at 52% | 203.04 x 126.90 um die (25,766 um2) | the same die; 52.6% at the floorplan |
| pins | pixels in west, out east, ring and scan north | the same pins as 1.0 | the same pins and pin order as 1.1 (sign-off `frozen`) |
| layers | signals M1-M7, power M8-M9 | signals M2-M7; M9 straps, M8 over the SRAMs and in the ring | the same |
| static IR drop | <= 2.5% per rail | VDD 1.44%, VSS 1.21% | VDD 1.60%, VSS 1.48% |
| DRC, LVS | no class beyond a stock block's | pass | pass |

Clock insertion delay and skew are the project's own check at SS over every flop, latch and SRAM clock pin;
the sign-off command's own figures are 231.6 ps of latency and 30.5 ps of skew for 1.1 and 234.3 ps and
26.0 ps for 1.2. The power-ratio reports are [runs/power_ratios_1.2.txt](runs/power_ratios_1.2.txt),
[runs/power_ratios_1.1.txt](runs/power_ratios_1.1.txt) and [runs/power_ratios.txt](runs/power_ratios.txt) (1.0),
and the sign-off excerpts [runs/signoff_1.2.txt](runs/signoff_1.2.txt), [runs/signoff_1.1.txt](runs/signoff_1.1.txt)
and [runs/signoff_final.txt](runs/signoff_final.txt) (1.0). The hand-off views of 1.2 and 1.1 (LEF abstract,
Liberty at SS, TT and FF, shift-mode Liberty at SS and FF) are in [views/1.2/](views/1.2/) and
[views/1.1/](views/1.1/), those of 1.0 in [views/](views/), and the integration notes in
[doc/integration.rst](doc/integration.rst).

Open: the output ports of 1.2 keep at least 42.5 ps of hold at FF against the budget, but up to 13.2 ps less
than 1.1's; the 1.2 timing models' port arcs differ from 1.1's, so a parent built for 1.1 is to be timed again
with them; the sampled DRC has covered 198 of 273 windows of the 1.1 layout and 200 of the 1.2 layout
([runs/drc_draws.rst](runs/drc_draws.rst)), none of the windows under the SRAMs at the south edge in full; the
SRAM figures are estimates; the Liberty models carry no OCV derates; the parent check does not run at TT;
the block has not been timed flat inside a parent, where its small hold slack at FF (7.4 ps, 1.2: 6.8 ps) may
read worse ([doc/integration.rst](doc/integration.rst), Port budgets).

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
luma run that must fail on the 1.0 RTL; and, for release 1.2, the lock check of its configuration and the early
sign-off of its synthesized netlist. `make final` builds the routed database and GDS in `build/`, `make views`
the hand-off views, and `make signoff` rebuilds all three releases, runs the sign-offs of 1.0 and 1.1 side by side and
then that of 1.2 beside the project's own checks of all three and the reports (cell breakdown and worst paths);
three sign-offs side by side need more than the machine's 47 GB of memory. Each layout stage saves its
database and runs again only when the content of its inputs changes; `make eco` repeats the timing repair on
the routed layout alone. `make eco1` builds the 1.1 database from the final database of 1.0, `make eco1-views`
its views and `make eco1-checks` the project's own checks on it. `make grade` builds release 1.2 in its copy,
`make grade-views`, `make grade-checks` and `make grade-latency` its views, own checks and tree target,
`make grade-survey` the 820 ps timing of the 1.1 database, and `make drc-draws` further draws of the sampled
DRC (`DRC_CONFIG`, `DRC_SEEDS`).
