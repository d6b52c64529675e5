# Shale-BLC

Shale-BLC is the local-contrast backlight compensation engine of a display pipe, hardened as flat ASAP7 macros.
It measures a 32 x 32 block-mean luma grid of every frame, smooths it with a 5 x 5 bilateral filter, and corrects
the next frame with a 16-tap weighted gain per pixel, one pixel per cycle. Configuration arrives over a byte-wide
register ring at 100 MHz. The primary pipe takes `shale_blc` at 941 ps or, from release 1.2 on, 820 ps; the
cover-screen pipe takes the derivative `shale_blc_cover` (release 1.4) at 941 ps, with panels of at most
1080 x 2520, four grid SRAMs in place of six and an outline 10% smaller. The design is specified in
[doc/specification.rst](doc/specification.rst), its ports and registers in [doc/interface.rst](doc/interface.rst).

![routed layout of release 1.4, shale_blc_cover, with its 60 spare clusters outlined](runs/layout_1.4.png)

Release 1.4 is the derivative: the function of release 1.3.1 (BT.2020 luma weights and the black-level
pass-through), spare cells in its base as in 1.3, and the clock, ports, port budgets and every locked limit of 1.0,
in a die of 192.67 x 120.42 um. It gives **SIGNOFF PASS** in the development build (run r20, 29 checks, every own check passing,
[runs/r20_cover.rst](runs/r20_cover.rst)) and again in the build of a clean clone of commit 5bb5b08 (run r21,
[runs/r21_clean_build.rst](runs/r21_clean_build.rst)). Release 1.3.1 now gives SIGNOFF PASS too (runs r19 and r21): its
configuration lists the 23 nets whose V1 vias on M1 pins the change moves under the `[frozen]` exception, in place
of the former tool row. The single `make signoff` of all six configurations in a clean clone is still to come (see
Open).

## Targets

Release 1.4 in the development build (run r20, commit 5bb5b08) beside releases 1.3.1 and 1.3 (run r18, commit
fb73f92; 1.3.1's sign-off verdict from run r19).

| target | limit | 1.3 (r18) | 1.3.1 (r18, r19) | 1.4 (r20) |
|---|---|---|---|---|
| clock | 1.3, 1.3.1: 820 ps; 1.4: 941 ps | 820 ps | 820 ps | 941 ps |
| setup at SS, 5% OCV | slack >= 0 | +39.4 ps (func), +4,739.6 ps (shift) | the same | +27.4 ps, +4,731.1 ps |
| hold at FF | slack >= 0 | +7.0 ps | +7.0 ps | +1.3 ps (to a grid SRAM data pin); ports +51.6 ps |
| throughput, latency | 1.3: >= 1.215 Gpixel/s; 1.4: >= 1.06; <= 24 cycles | 1.219, 18 | 1.219, 18 | 1.062, 18 |
| tree target | mean arrival within 5 ps of 231.6, 171.2, 137.7 ps at SS, TT, FF; sign-off 226.6 to 236.6 ps | sign-off 234.3 ps; own 232.4, 173.0, 140.0 | sign-off 234.3 ps; own 232.5, 173.0, 140.0 | sign-off 232.2 ps; own 230.9, 170.4, 136.6 |
| insertion, skew at SS (own check) | <= 350 ps, <= 80 ps | 248.5, 27.3 ps | 248.5, 27.3 ps | 245.5, 27.0 ps |
| spare population | 1 to 1.5% of placed cells, every judged cell within 15 um | 806 spares (1.44%), 62 clusters; worst 11.8 um | 7 spares used | 780 spares (1.45%), 60 clusters; worst 12.6 um |
| metal-only change | no cell added, removed, moved or resized; nets rerouted <= 25; M1, M8, M9, V8 kept but for the listed nets | n/a | 0 cells; 25 of 25 nets; 23 nets under `except` (sign-off `frozen` passes) | n/a |
| SLVT share | <= 28% | 0% | 0% | 0% |
| gated flops | >= 92% | 98.3% | 98.3% | 98.3% |
| power at TT; half load, idle | <= 60%, <= 15% of full | 69.4 mW; 54.3%, 7.2% | 69.4 mW; 54.4%, 7.2% | 51.6 mW; 54.3%, 6.9% |
| static drop | <= 2.5% per rail | 1.60% | 1.60% | 1.44% |
| scan | 16 chains balanced within one flop | 650 to 651 | 650 to 651 | 649 to 650 |
| outline | 1.3: 1.2's; 1.4: 52% start, aspect 1.6, under 24,300 um2 | 203.04 x 126.90 um | equal | 192.67 x 120.42 um (23,202 um2), 51.9% |
| pins | 1.3: 1.2's; 1.4: 1.0's edges and order | equal (LEF byte for byte) | equal | 1.0's edges and order (own check) |
| names | 1.4: no name of another object in 1.3's views | | | 0 clashes, 129 shared cell and via structures identical |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass |

The sign-off excerpts are [runs/signoff_1.4.txt](runs/signoff_1.4.txt), [runs/signoff_1.3.1.txt](runs/signoff_1.3.1.txt)
and [runs/signoff_1.3.txt](runs/signoff_1.3.txt), the power-ratio reports `runs/power_ratios_1.*.txt`, and the run
records [runs/r20_cover.rst](runs/r20_cover.rst), [runs/r19_eco2_frozen.rst](runs/r19_eco2_frozen.rst) and
[runs/r18_release_1.3.rst](runs/r18_release_1.3.rst). The hand-off views are under [views/1.4/](views/1.4/),
[views/1.3.1/](views/1.3.1/) and [views/1.3/](views/1.3/), and the integration notes, for a chip with both
macros too, in [doc/integration.rst](doc/integration.rst).

## Releases

| release | what it is | signed-off run | run made at commit | recorded by commit |
|---|---|---|---|---|
| 1.4 | `shale_blc_cover`, the cover-screen derivative | r20, development build; again in r21, a clean clone's build (single `make signoff` to come) | 5bb5b08 | 3f2fc36 (r20), 345655c (r21) |
| 1.3.1 | black-level pass-through, metal-only on 1.3 | r19, development build; again in r21, a clean clone's build (single `make signoff` to come) | 188be6d (r19), 5bb5b08 (r21) | 188be6d (r19), 345655c (r21) |
| 1.3 | 1.2 with spare cells | r18 | fb73f92 | c2cd7eb |
| 1.2 | 1.1 at 820 ps | r16 | ea80760 | aab54b0 |
| 1.1 | BT.2020 luma weights, an ECO on 1.0 | r10 | 4e285d8 | 082abe5 |
| 1.0 | the block at 941 ps | r09 | 9d0fd91 | 7131461 |

`make signoff` builds all six and signs them off two at a time, then runs the further checks and the own checks
of all six. The detail of each release is in [doc/release_notes.rst](doc/release_notes.rst), and every run in
[runs/runs.rst](runs/runs.rst).

## Closed and open

Closed: release 1.4, `shale_blc_cover`, passes its sign-off (SIGNOFF PASS, run r20) and every own check: outline
derived at 52% and under the locked ceiling, 1.0's pin edges and order, the tree target at three corners, the spare
population, the power ratios, the names against 1.3's views (0 clashes), and the largest-panel run (6 grid
conflicts, every macro and address written and read) with its bad case failing; release 1.3.1 passes its sign-off
under the `[frozen]` exception (run r19) and `signoff/pending` is empty; a clean clone of 5bb5b08 rebuilt the
layouts of 1.0 to 1.3.1 byte for byte as run r18 and the derivative's as the development build, and signed off
1.4 and 1.3.1 again (run r21); CI passed in 16 min 26 s; the review findings
D-1 to D-5 each have their test or run ([doc/design_review.rst](doc/design_review.rst)).

Open:

- The clean run: no single `make signoff` in a clean clone has yet signed off all six configurations with every
  further and own check, so its wall time and peak memory are not recorded. A clean clone of 5bb5b08 rebuilt all six
  layouts, those of 1.0 to 1.3.1 byte for byte as run r18's, and its sign-offs of 1.4 and 1.3.1 passed (run r21);
  the sign-offs of 1.0 to 1.3 and the own checks did not run in it.
- Cells inside the SRAM channels and halos are not within 15 um of a spare: 343 of 527 in 1.3 (up to 49.3 um) and
  256 of 445 (up to 49.0 um) in 1.4, since no spare may stand in a channel.
- The sampled DRC has covered 117 of the 273 windows of 1.3 and of 1.3.1 in three draws each, and 198 and 200 of
  1.1 and 1.2, and 113 of the 260 windows of 1.4 in three draws (its sign-off's and seeds 1 and 2), all without a
  judged marker ([runs/drc_draws.rst](runs/drc_draws.rst)).
- Release 1.4's worst hold at FF is 1.3 ps, inside the block, from the filter's grid word register to a grid SRAM
  data pin; the ports keep 51.6 ps. The SRAMs' timing views are typical only, so that figure is an estimate.
- Carried from 1.2: the output ports' hold at FF is up to 13.2 ps under 1.1's (at least 42.5 ps); a shorter tree
  under a longer trunk (G-2) was not tried; the timing models carry no OCV derate; the block has not been timed
  flat inside a parent, where its hold at FF may read worse; SRAM figures are estimates from a typical view.

## Building and testing

The tools are named in [tools/README.rst](tools/README.rst), with their versions and the step that each runs. The
project also needs the `signoff` command, which is the sign-off of this block, OpenROAD and KLayout (pictures and
the GDS merge), Python 3, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the bench, coverage and mutants under `signoff`, the flow through detailed placement with its own checks,
the equivalence proof of the placed netlist and the early sign-off; the patched bench of 1.1; the lock checks of
1.2 to 1.4; the black-level run of 1.3.1 and its case on the 1.2 RTL; the largest-panel run of 1.4 and its case;
and the early sign-offs of 1.2, 1.3 and 1.4 on their synthesized netlists.

`make signoff` builds the six releases and signs them off two at a time (two sign-offs need up to 41 GB of the
machine's 47), then runs the further checks and the project's own checks of all six. Each layout stage saves its
database and runs again only when the content of its inputs changes. Release 1.4 is `make cover` (its copy is
`build/cover/tree`), with `cover-views`, `cover-checks`, `cover-population`, `cover-names`, `cover-sources`,
`cover-bench-largest` and `cover-image`; release 1.3.1 is `make eco2` (`build/eco2/tree`) and release 1.3
`make spare` (`build/spare/tree`), each with its views, checks and picture. `make drc-draws` runs further draws of
the sampled DRC (`DRC_CONFIG`, `DRC_SEEDS`, and `DRC_GRID="20 13"` for 1.4).
