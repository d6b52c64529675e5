# Shale-BLC

Shale-BLC is the local-contrast backlight compensation engine of a display pipe, hardened as flat ASAP7 macros.
It measures a 32 x 32 block-mean luma grid of every frame, smooths it with a 5 x 5 bilateral filter, and corrects
the next frame with a 16-tap weighted gain per pixel, one pixel per cycle. Configuration arrives over a byte-wide
register ring at 100 MHz. The primary pipe takes `shale_blc` at 941 ps or, from release 1.2 on, 820 ps; the
cover-screen pipe takes the derivative `shale_blc_cover` at 941 ps, with panels of at most 1080 x 2520, four grid
SRAMs in place of six and an outline 10% smaller. The design is specified in
[doc/specification.rst](doc/specification.rst), its ports and registers in [doc/interface.rst](doc/interface.rst).

![routed layout of release 1.3.2, shale_blc, with its 62 spare clusters outlined](runs/layout_1.3.2.png)

The current releases are 1.3.2 for the primary pipe and 1.4.1 for the cover-screen pipe. Each corrects a frame of
short lines right after a well-formed frame from the complete grid of that frame: a window load now waits for
any grid cell that the filter has not yet written, where releases 1.0 to 1.3.1 and 1.4 could read it first
(specification, Grid read order). Both are new layouts on the die and pins of the release they replace, with
abstracts equal byte for byte. Release 1.3.2 also takes the mended port hold step, so every data port keeps
release 1.1's hold slack at FF. Releases 1.3.2 and 1.4.1 each give **SIGNOFF PASS** (run r22, 30 checks)
in the development build, and every own check passes on both ([runs/r22_grid_reads.rst](runs/r22_grid_reads.rst)).
One `make signoff` in a clean clone of commit acfaf52 then built 1.0, 1.1, 1.3.2 and 1.4.1 from an empty build
folder, byte for byte as in r22, and signed off all four with every further and own check passing, in 166.6 min
and at most 40.0 GB (run r23, [runs/r23_clean_signoff.rst](runs/r23_clean_signoff.rst)).

## Targets

Releases 1.3.2 and 1.4.1 in the development build (run r22) beside those they replace (1.3.1: runs r18 and r19;
1.4: run r20).

| target | limit | 1.3.1 | 1.3.2 (r22) | 1.4 (r20) | 1.4.1 (r22) |
|---|---|---|---|---|---|
| clock | 1.3.x: 820 ps; 1.4.x: 941 ps | 820 ps | 820 ps | 941 ps | 941 ps |
| setup at SS, 5% OCV | slack >= 0 | +39.4 ps (func), +4,739.6 ps (shift) | +48.0 ps, +4,727.2 ps | +27.4 ps, +4,731.1 ps | +31.4 ps, +4,734.0 ps |
| hold at FF | slack >= 0 | +7.0 ps | +4.2 ps (to a grid SRAM data pin); ports +50.6 ps | +1.3 ps | +3.9 ps (to a grid SRAM data pin); ports +53.0 ps |
| port hold at FF (1.3.x) | each data port at least 1.1's | 27 outputs under, up to 17.6 ps | every port, least margin +0.78 ps | n/a | n/a |
| throughput, latency | 1.3.x: >= 1.215 Gpixel/s; 1.4.x: >= 1.06; <= 24 cycles | 1.219, 18 | 1.219, 18 | 1.062, 18 | 1.062, 18 |
| short line after a well-formed frame | corrected from that frame's grid | wrong from line 49 (1440 x 160) | `grid_tail` passes, wait up to 517 cycles | wrong at line 81 (1056 x 160) | `grid_tail` passes, wait up to 85 cycles |
| tree target | mean arrival within 5 ps of 231.6, 171.2, 137.7 ps at SS, TT, FF; sign-off 226.6 to 236.6 ps | sign-off 234.3 ps; own 232.5, 173.0, 140.0 | sign-off 229.8 ps; own 232.0, 170.9, 136.4 | sign-off 232.2 ps; own 230.9, 170.4, 136.6 | sign-off 235.5 ps; own 233.1, 172.0, 138.2 |
| insertion, skew at SS (own check) | <= 350 ps, <= 80 ps | 248.5, 27.3 ps | 261.3, 46.6 ps | 245.5, 27.0 ps | 246.9, 26.2 ps |
| spare population | 1 to 1.5% of placed cells, every judged cell within 15 um | 7 spares used of 806 | 806 spares (1.45%), 62 clusters; worst 11.8 um | 780 spares (1.45%), 60 clusters; worst 12.6 um | 780 spares (1.46%), 60 clusters; worst 12.7 um |
| SLVT share | <= 28% | 0% | 0% | 0% | 0% |
| gated flops | >= 92% | 98.3% | 98.3% | 98.3% | 98.3% |
| power at TT; half load, idle | <= 60%, <= 15% of full | 69.4 mW; 54.4%, 7.2% | 69.0 mW; 54.4%, 7.3% | 51.6 mW; 54.3%, 6.9% | 51.5 mW; 54.2%, 6.9% |
| static drop | <= 2.5% per rail | 1.60% | 1.59% | 1.44% | 1.44% |
| scan | 16 chains balanced within one flop | 650 to 651 | 651 to 652 | 649 to 650 | 650 to 651 |
| outline, pins | the replaced release's | 1.2's (LEF byte for byte) | 1.2's (LEF byte for byte) | 192.67 x 120.42 um, 1.0's pin order | 1.4's (LEF byte for byte) |
| names | no name of another object in the primary macro's views | | | 0 clashes against 1.3's | 0 clashes against 1.3.2's, 129 shared structures identical |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass | pass |

The sign-off excerpts are [runs/signoff_1.3.2.txt](runs/signoff_1.3.2.txt), [runs/signoff_1.4.1.txt](runs/signoff_1.4.1.txt)
and those of the earlier releases under `runs/`, the power-ratio reports `runs/power_ratios_1.*.txt`, and the run
record [runs/r22_grid_reads.rst](runs/r22_grid_reads.rst). The hand-off views are under [views/1.3.2/](views/1.3.2/)
and [views/1.4.1/](views/1.4.1/), and the integration notes, for a chip with both macros too, in
[doc/integration.rst](doc/integration.rst).

## Releases

| release | what it is | signed-off run | run made at commit | recorded by commit |
|---|---|---|---|---|
| 1.4.1 | 1.4 with the grid read order, a new layout on 1.4's die and pins | r22, development build; again in r23, one `make signoff` in a clean clone | 826d4d5 | dd09714 |
| 1.3.2 | 1.3.1 with the grid read order and the mended port hold, a new layout on 1.1's die and pins | r22, development build; again in r23 | 9b0b7d1 | dd09714 |
| 1.4 | `shale_blc_cover`, the cover-screen derivative | r20, development build; again in r21, a clean clone's build | 5bb5b08 | 3f2fc36 (r20), 345655c (r21) |
| 1.3.1 | black-level pass-through, metal-only on 1.3 | r19, development build; again in r21 | 188be6d (r19), 5bb5b08 (r21) | 188be6d (r19), 345655c (r21) |
| 1.3 | 1.2 with spare cells | r18 | fb73f92 | c2cd7eb |
| 1.2 | 1.1 at 820 ps | r16 | ea80760 | aab54b0 |
| 1.1 | BT.2020 luma weights, an ECO on 1.0 | r10 | 4e285d8 | 082abe5 |
| 1.0 | the block at 941 ps | r09 | 9d0fd91 | 7131461 |

`make signoff` builds releases 1.0, 1.1, 1.3.2 and 1.4.1, signs them off two at a time, then runs the further
checks and the own checks of the four. Releases 1.2, 1.3, 1.3.1 and 1.4 are built and signed off by
`make signoff` at commit 6e9c1ec: from commit 17c7490 on the port hold step is mended, so a later build of 1.2
or 1.3 would not be the signed-off layout. Their targets (`grade`, `spare`, `eco2` and the others of
`grade/grade.mk`, `spare/spare.mk` and `eco/eco2.mk`) and the scripts of the metal-only change of 1.3.1 stay in
the tree, outside `make signoff` and CI; release 1.3.2 takes the settings of 1.2 and 1.3 and 1.1's pins and port
hold figures from those makefiles, and CI runs the DEF comparison's cases of `eco/eco2.mk`. The detail of
each release is in [doc/release_notes.rst](doc/release_notes.rst), and every run in [runs/runs.rst](runs/runs.rst).

## Closed and open

Closed: the grid reads of both delivered macros wait for the filter's writes (releases 1.3.2 and 1.4.1, at
three and four taps, with `grid_tail` failing on the RTL without the order); `make eco2-compare` exits with the
comparison's status and no longer counts the net count line, and on release 1.3.1 it gives its true result, 25
expected nets and nothing else (run r22); the port hold step lowers the slack of outputs as of inputs, and
release 1.3.2 holds every data port to 1.1's hold slack; the documents state the port behaviour of
[doc/interface.rst](doc/interface.rst) and [doc/specification.rst](doc/specification.rst) in the places listed in
the release notes.

Open:

- Releases 1.2, 1.3 and 1.3.1 stay as signed off, with the outputs' hold at FF under 1.1's because their port
  hold step raised an output's slack as the repair saw it: 14 outputs of 1.2 up to 13.2 ps, 27 of 1.3 and 1.3.1
  up to 17.6 ps (run r22). Release 1.3.2 holds every port to 1.1's.
- Cells inside the SRAM channels and halos are not within 15 um of a spare: 321 of 505 in 1.3.2 (up to
  49.4 um) and 247 of 422 in 1.4.1 (up to 49.0 um), since no spare may stand in a channel.
- The sampled DRC of 1.3.2 and 1.4.1 has run only the sign-off's draws (55 of 273 and 52 of 260 windows),
  without a judged marker ([runs/drc_draws.rst](runs/drc_draws.rst) for the earlier releases).
- The worst hold at FF is inside the block, to a grid SRAM data pin: 4.2 ps in 1.3.2 and 3.9 ps in 1.4.1. The
  SRAMs' timing views are typical only, so those figures are estimates.
- No run makes a column refill wait for the filter, and the window memory's rows of a filter tail can be
  overwritten by a frame of one-pixel lines at columns that no such line reads; both rest on the argument in
  [doc/verification.rst](doc/verification.rst), Known weaknesses. On the derivative, `grid_tail` without the
  read order gets only three pixels wrong.
- The bench's twelve runs take 45 s on 1.3.2 and 38 s on 1.4.1, against the 40 s that the sign-off's note asks
  for.
- Carried from 1.2: a shorter tree under a longer trunk (G-2) was not tried; the timing models carry no OCV
  derate; the block has not been timed flat inside a parent, where its hold at FF may read worse; SRAM figures
  are estimates from a typical view.

## Building and testing

The tools are named in [tools/README.rst](tools/README.rst), with their versions and the step that each runs. The
project also needs the `signoff` command, which is the sign-off of this block, OpenROAD and KLayout (pictures and
the GDS merge), Python 3, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the bench, coverage and mutants under `signoff`, the flow through detailed placement with its own checks,
the equivalence proof of the placed netlist and the early sign-off; the patched bench of 1.1; the `grid_tail`
runs of 1.3.2 and 1.4.1 at four and three taps and their cases without the read order; the cases of the DEF
comparison; the bench of 1.3.2 and the lock checks of 1.3.2 and 1.4.1 under `signoff`; the largest-panel run of
1.4.1 and its case; and the early sign-offs of 1.3.2 and 1.4.1 on their synthesized netlists.

`make signoff` needs up to 41 GB of the machine's 47 for two sign-offs side by side. Each layout stage saves its
database and runs again only when the content of its inputs changes. Release 1.3.2 is `make order` (its copy is
`build/order/tree`), with `order-views`, `order-checks`, `order-population`, `order-port-hold`,
`order-bench-tail` and `order-image`; release 1.4.1 is `make cover` (`build/cover/tree`, with release 1.4's
floorplan in `build/cover/base`), with `cover-views`, `cover-checks`, `cover-population`, `cover-names`,
`cover-sources`, `cover-bench-largest`, `cover-bench-tail` and `cover-image`. `make drc-draws` runs further draws
of the sampled DRC (`DRC_CONFIG`, `DRC_SEEDS`, and `DRC_GRID="20 13"` for the derivative).
