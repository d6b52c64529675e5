# Shale-BLC

Shale-BLC is the local-contrast backlight compensation engine of a display pipe, hardened as one flat ASAP7 macro,
`shale_blc`. It measures a 32 x 32 block-mean luma grid of every frame, smooths it with a 5 x 5 bilateral filter,
and corrects the next frame with a 16-tap weighted gain per pixel, one pixel per cycle, at 941 ps (1.0625 GHz) or,
from release 1.2 on, 820 ps (1.22 GHz). Configuration arrives over a byte-wide register ring at 100 MHz. The design
is specified in [doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst).

![routed layout of release 1.3 with its 62 spare clusters outlined](runs/layout_1.3.png)

Release 1.3 is release 1.2 with 806 spare cells in 62 clusters in its base (outlined above), and release 1.3.1 is
the first metal-only change on that base: a pixel whose R, G and B are each below 64 leaves the block unchanged.
It rewires seven spares and changes only V1 to V6 and M2 to M7 ([picture of the change](runs/layout_1.3.1.png)).
Both are drop-ins for release 1.2: the same outline, pins, ports and LEF. Release 1.3 is **signed off** by run
r18, one `make signoff` in a clean clone of commit fb73f92: SIGNOFF PASS for 1.0, 1.1, 1.2 and 1.3 on
byte-identical layouts, and every own check of the five releases passed ([runs/r18_release_1.3.rst](runs/r18_release_1.3.rst)).
Release 1.3.1 is **not signed off**: in the same call its sign-off gave SIGNOFF OPEN, every check passing but one
item of `frozen`, a tool item (see Open below).

## Targets

Release 1.3.1 and 1.3, run r18 (commit fb73f92, the layouts of run r17), beside release 1.2, run r16 (commit
ea80760).

| target | limit | 1.2 (r16) | 1.3 (r18) | 1.3.1 (r18) |
|---|---|---|---|---|
| setup at SS, 5% OCV, 820 ps | slack >= 0 | +57.9 ps (func), +4,703.8 ps (shift) | +39.4 ps, +4,739.6 ps | +39.4 ps, +4,739.6 ps |
| hold at FF | slack >= 0 | +6.8 ps | +7.0 ps | +7.0 ps |
| throughput, latency | >= 1.215 Gpixel/s, <= 24 cycles | 1.219, 18 | 1.219, 18 | 1.219, 18 |
| tree target | mean arrival within 5 ps of 231.6, 171.2, 137.7 ps at SS, TT, FF | sign-off 234.3 ps; own 235.2, 173.3, 138.7 | sign-off 234.3 ps; own 232.4, 173.0, 140.0 | sign-off 234.3 ps; own 232.5, 173.0, 140.0 |
| insertion, skew at SS (own check) | <= 350 ps, <= 80 ps | 250.3, 30.6 ps | 248.5, 27.3 ps | 248.5, 27.3 ps |
| spare population | 1 to 1.5% of placed cells, clusters of 12 to 16, every cell within 15 um | none | 806 spares (1.44%), 62 clusters of 13 and 2 ties; worst 11.8 um, channel cells apart | 7 spares used |
| metal-only change | no cell added, removed, moved or resized; nets rerouted <= 25; M1, M8, M9, V8 kept | n/a | n/a | 0 cells added, removed, moved or resized; 25 of 25 nets; M1, M8, M9, V8 masks unchanged (sign-off item open, see below) |
| SLVT share | <= 28% | 0% | 0% | 0% |
| gated flops | >= 92% | 98.9% | 98.3% | 98.3% |
| power at TT; half load, idle | <= 60%, <= 15% of full | 69.0 mW; 53.6%, 5.7% | 69.4 mW; 54.3%, 7.2% | 69.4 mW; 54.4%, 7.2% |
| static drop | <= 2.5% per rail | 1.60% | 1.60% | 1.60% |
| scan | 16 chains balanced within one flop | 646 to 647 | 650 to 651 | 650 to 651 |
| outline, pins, LEF | those of 1.2 | 203.04 x 126.90 um | equal (sign-off `frozen`; LEF byte for byte) | equal |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass |

The sign-off excerpts are [runs/signoff_1.3.txt](runs/signoff_1.3.txt) and
[runs/signoff_1.3.1.txt](runs/signoff_1.3.1.txt), the power-ratio reports
[runs/power_ratios_1.3.txt](runs/power_ratios_1.3.txt) and [runs/power_ratios_1.3.1.txt](runs/power_ratios_1.3.1.txt),
and the run records [runs/r17_spares.rst](runs/r17_spares.rst)
and [runs/r18_release_1.3.rst](runs/r18_release_1.3.rst). The hand-off views are under
[views/1.3/](views/1.3/) and [views/1.3.1/](views/1.3.1/), and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Releases

| release | what it is | signed-off run | run made at commit | recorded by commit |
|---|---|---|---|---|
| 1.3.1 | black-level pass-through, metal-only on 1.3 | not signed off (SIGNOFF OPEN in r18 on its tool item) | fb73f92 | |
| 1.3 | 1.2 with spare cells | r18 | fb73f92 | c2cd7eb |
| 1.2 | 1.1 at 820 ps | r16 | ea80760 | aab54b0 |
| 1.1 | BT.2020 luma weights, an ECO on 1.0 | r10 | 4e285d8 | 082abe5 |
| 1.0 | the block at 941 ps | r09 | 9d0fd91 | 7131461 |

`make signoff` rebuilds all five and signs them off; releases 1.0 to 1.2 come out byte for byte as in r16. The
detail of each release is in [doc/release_notes.rst](doc/release_notes.rst), and every run in
[runs/runs.rst](runs/runs.rst).

## Closed and open

Closed: release 1.3 is signed off (SIGNOFF PASS in r18) with every own check and the spare-population check
passing; release 1.3.1 passes every check of its sign-off but one item, and every own check; one `make signoff`
signs off 1.0 to 1.3 and checks all five in 240 minutes, two sign-offs at a time (40.8 GB at most); the review findings S-1 to
S-4 each have their test or run ([doc/design_review.rst](doc/design_review.rst)).

Open:

- Release 1.3.1 is not signed off: its sign-off ends SIGNOFF OPEN on one item, `frozen` `layer/M1`, which
  stands in [signoff/pending](signoff/pending) as a tool item. The check counts the 23 V1 vias that the change
  lands on cells' M1 pins, or takes off them, as M1 changes, though every ASAP7 pin is on M1 and each via's M1
  enclosure lies inside its pin. The own check `make eco2-masks` stands in: the merged M1, M8, M9 and V8 masks
  of 1.3.1 equal 1.3's (0 polygons differ), and a square planted on M1 fails it.
- Cells inside the SRAM channels and halos are not within 15 um of a spare: 343 of the 527 there lie farther, up
  to 49.3 um, since no spare may stand in a channel.
- The sampled DRC has covered 117 of the 273 windows of 1.3 and of 1.3.1 in three draws each, and 198 and 200
  of 1.1 and 1.2, all without a judged marker ([runs/drc_draws.rst](runs/drc_draws.rst)).
- Carried from 1.2: the output ports' hold at FF is up to 13.2 ps under 1.1's (at least 42.5 ps); a shorter tree
  under a longer trunk (G-2) was not tried; the timing models carry no OCV derate; the block has not been timed
  flat inside a parent, where its hold at FF (7.0 ps in 1.3) may read worse; SRAM figures are estimates from a
  typical view.

## Building and testing

The tools are named in [tools/README.rst](tools/README.rst), with their versions and the step that each runs. The
project also needs the `signoff` command, which is the sign-off of this block, OpenROAD and KLayout (pictures and
the GDS merge), Python 3, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the bench, coverage and mutants under `signoff`, the flow through detailed placement with its own checks,
the equivalence proof of the placed netlist and the early sign-off; the patched bench of 1.1; the lock checks of
1.2, 1.3 and 1.3.1; the black-level run of 1.3.1 and its case on the 1.2 RTL; and the early sign-offs of 1.2 and
1.3 on their synthesized netlists.

`make signoff` builds the five releases and signs them off two at a time (two sign-offs need up to 40 GB of the
machine's 47), then runs the further checks and the project's own checks of all five. Each layout stage saves
its database and runs again only when the content of its inputs changes. Release 1.3 is `make spare` (its copy
is `build/spare/tree`), with `spare-views`, `spare-checks`, `spare-population` and `spare-image`; release 1.3.1
is `make eco2` (`build/eco2/tree`), with `eco2-views`, `eco2-checks`, `eco2-compare`, `eco2-masks`,
`eco2-bench-black` and `eco2-image`. `make drc-draws` runs further draws of the sampled DRC (`DRC_CONFIG`,
`DRC_SEEDS`).
