# Shale-BLC

Shale-BLC is the local-contrast backlight compensation engine of a display pipe, hardened as flat ASAP7 macros.
It measures a 32 x 32 block-mean luma grid of every frame, smooths it with a 5 x 5 bilateral filter, and corrects
the next frame with a 16-tap weighted gain per pixel, one pixel per cycle. Configuration arrives over a byte-wide
register ring at 100 MHz. The primary pipe takes `shale_blc` at 941 ps or, from release 1.2 on, 820 ps; the
cover-screen pipe takes the derivative `shale_blc_cover` at 941 ps, with panels of at most 1080 x 2520, four grid
SRAMs in place of six and an outline 10% smaller. The design is specified in
[doc/specification.rst](doc/specification.rst), its ports and registers in [doc/interface.rst](doc/interface.rst).

![routed layout of release 1.3.3, shale_blc, with its 62 spare clusters outlined](runs/layout_1.3.3.png)

The current releases are 1.3.3 for the primary pipe and 1.4.2 for the cover-screen pipe. Each corrects a frame of
short lines right after a well-formed frame from the complete grid of that frame. A window load waits for any
grid cell that the filter has not yet written (specification, Grid read order, from releases 1.3.2 and 1.4.1
on), and a line that completes a grid row waits until the filter has finished the frame before, so the next
frame's window writes never reach rows that the filter's tail still reads (specification, Window rows, new in
1.3.3 and 1.4.2). Both are new layouts on the die and pins of the release they replace, with abstracts equal
byte for byte, and release 1.3.3 keeps every data port at or above release 1.1's hold slack at FF. Releases
1.3.3 and 1.4.2 each give **SIGNOFF PASS** (run r24, 30 checks, with `--record`) in the development build, and
every further and own check passes on both ([runs/r24_window_rows.rst](runs/r24_window_rows.rst)). A repeat that
compared the figures with the record gave SIGNOFF PASS for 1.4.2 (31 checks) and, for 1.3.3, every check but
`gatesim`, whose netlist run of `both_resets +grid_tail` gave no verdict within the sign-off's 20 minutes.
`gatesim` of 1.3.3 alone (`--only gatesim`) then passed, 24 of 24, that run taking 1,132 to 1,152 s.

## Targets

Releases 1.3.3 and 1.4.2 in the development build (run r24) beside those they replace (1.3.2 and 1.4.1: run r22).

| target | limit | 1.3.2 (r22) | 1.3.3 (r24) | 1.4.1 (r22) | 1.4.2 (r24) |
|---|---|---|---|---|---|
| clock | 1.3.x: 820 ps; 1.4.x: 941 ps | 820 ps | 820 ps | 941 ps | 941 ps |
| setup at SS, 5% OCV | slack >= 0 | +48.0 ps (func), +4,727.2 ps (shift) | +35.5 ps, +4,711.4 ps | +31.4 ps, +4,734.0 ps | +42.7 ps, +4,716.2 ps |
| hold at FF | slack >= 0 | +4.2 ps (to a grid SRAM data pin); ports +50.6 ps | +6.6 ps (spare-flop scan path); ports +55.5 ps | +3.9 ps (to a grid SRAM data pin); ports +53.0 ps | +4.4 ps (to a grid SRAM data pin); ports +54.0 ps |
| port hold at FF (1.3.x) | each data port at least 1.1's | every port, least margin +0.78 ps | every port, least margin +2.54 ps | n/a | n/a |
| throughput, latency | 1.3.x: >= 1.215 Gpixel/s; 1.4.x: >= 1.06; <= 24 cycles | 1.219, 18 | 1.219, 18 | 1.062, 18 | 1.062, 18 |
| short lines after a well-formed frame | corrected from that frame's grid | `grid_tail` passes; `window_tail` (r24) wrong from line 177 (1440 x 288) | `grid_tail` and `window_tail` pass; line 31 waits 2,733 cycles | `grid_tail` passes; `window_tail` (r24) wrong from line 209 (1056 x 288) | both pass; line 31 waits 1,833 cycles |
| tree target | mean arrival within 5 ps of 231.6, 171.2, 137.7 ps at SS, TT, FF; sign-off 226.6 to 236.6 ps | sign-off 229.8 ps; own 232.0, 170.9, 136.4 | sign-off 234.9 ps; own 233.3, 172.5, 138.4 | sign-off 235.5 ps; own 233.1, 172.0, 138.2 | sign-off 230.7 ps; own 232.0, 171.4, 137.4 |
| insertion, skew at SS (own check) | <= 350 ps, <= 80 ps | 261.3, 46.6 ps | 251.8, 32.5 ps | 246.9, 26.2 ps | 245.4, 23.3 ps |
| spare population | 1 to 1.5% of placed cells, every judged cell within 15 um | 806 spares (1.45%), 62 clusters; worst 11.8 um | 806 spares (1.43%), 62 clusters; worst 11.8 um | 780 spares (1.46%), 60 clusters; worst 12.7 um | 780 spares (1.47%), 60 clusters; worst 12.6 um |
| SLVT share | <= 28% | 0% | 0% | 0% | 0% |
| gated flops | >= 92% | 98.3% | 98.3% | 98.3% | 98.3% |
| power at TT; half load, idle | <= 60%, <= 15% of full | 69.0 mW; 54.4%, 7.3% | 69.1 mW; 54.3%, 7.0% | 51.5 mW; 54.2%, 6.9% | 51.8 mW; 54.7%, 7.9% |
| static drop | <= 2.5% per rail | 1.59% | 1.60% | 1.44% | 1.44% |
| scan | 16 chains balanced within one flop | 651 to 652 | 651 to 652 | 650 to 651 | 650 to 651 |
| outline, pins | the replaced release's | 1.2's (LEF byte for byte) | 1.2's (LEF byte for byte) | 1.4's (LEF byte for byte) | 1.4's (LEF byte for byte) |
| names | no name of another object in the primary macro's views | | | 0 clashes against 1.3.2's | 0 clashes against 1.3.3's, 128 shared structures identical |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass | pass |

The sign-off excerpts are [runs/signoff_1.3.3.txt](runs/signoff_1.3.3.txt), [runs/signoff_1.4.2.txt](runs/signoff_1.4.2.txt)
and those of the earlier releases under `runs/`, the power-ratio reports `runs/power_ratios_1.*.txt`, and the run
record [runs/r24_window_rows.rst](runs/r24_window_rows.rst). The hand-off views are under [views/1.3.3/](views/1.3.3/)
and [views/1.4.2/](views/1.4.2/), and the integration notes, for a chip with both macros too, in
[doc/integration.rst](doc/integration.rst).

## Releases

| release | what it is | signed-off run | run made at commit | recorded by commit |
|---|---|---|---|---|
| 1.4.2 | 1.4.1 with the window hold, a new layout on 1.4's die and pins | r24, development build | 7f97b63 | 1309e78 |
| 1.3.3 | 1.3.2 with the window hold, a new layout on 1.1's die and pins | r24, development build | 7f97b63 | 1309e78 |
| 1.4.1 | 1.4 with the grid read order, a new layout on 1.4's die and pins | r22, development build; again in r23, one `make signoff` in a clean clone | 826d4d5 | dd09714 |
| 1.3.2 | 1.3.1 with the grid read order and the mended port hold, a new layout on 1.1's die and pins | r22, development build; again in r23 | 9b0b7d1 | dd09714 |
| 1.4 | `shale_blc_cover`, the cover-screen derivative | r20, development build; again in r21, a clean clone's build | 5bb5b08 | 3f2fc36 (r20), 345655c (r21) |
| 1.3.1 | black-level pass-through, metal-only on 1.3 | r19, development build; again in r21 | 188be6d (r19), 5bb5b08 (r21) | 188be6d (r19), 345655c (r21) |
| 1.3 | 1.2 with spare cells | r18 | fb73f92 | c2cd7eb |
| 1.2 | 1.1 at 820 ps | r16 | ea80760 | aab54b0 |
| 1.1 | BT.2020 luma weights, an ECO on 1.0 | r10 | 4e285d8 | 082abe5 |
| 1.0 | the block at 941 ps | r09 | 9d0fd91 | 7131461 |

`make signoff` builds releases 1.0, 1.1, 1.3.3 and 1.4.2, signs them off two at a time, then runs the further
checks and the own checks of the four. Releases 1.3.2 and 1.4.1 are built and signed off by `make signoff` at
commit 02fe864 (run r23); from commit 7f97b63 on the port hold step holds ports within 4 ps of their reference,
so a later build of 1.3.2 would not be its signed-off layout. Releases 1.2, 1.3, 1.3.1 and 1.4 are built and
signed off by `make signoff` at commit 6e9c1ec: from commit 17c7490 on the port hold step is mended, so a later
build of 1.2 or 1.3 would not be the signed-off layout. Their targets (`grade`, `spare`, `eco2` and the others
of `grade/grade.mk`, `spare/spare.mk` and `eco/eco2.mk`) and the scripts of the metal-only change of 1.3.1 stay
in the tree, outside `make signoff` and CI; release 1.3.3 takes the settings of 1.2 and 1.3 and 1.1's pins and
port hold figures from those makefiles, and CI runs the DEF comparison's cases of `eco/eco2.mk`. The patches of
releases 1.3.2 and 1.4.1 (`order/01`, `order/02`, `cover/03`, `cover/04`) are part of 1.3.3 and 1.4.2. The
detail of each release is in [doc/release_notes.rst](doc/release_notes.rst), and every run in
[runs/runs.rst](runs/runs.rst).

## Closed and open

Closed: a frame of short lines right after a well-formed frame no longer overwrites the window-memory rows that
the filter's tail of that frame still reads, in both delivered macros, at four and three taps and at every panel
height that the runs cover (releases 1.3.3 and 1.4.2; `window_tail` fails on the RTL without the hold at 1440 x
288, 1056 x 288 and at 320 to 3200 lines but 416 and 512, and passes with it at each); a well-formed frame keeps
18 cycles of latency, a gap of 21 cycles and one pixel a cycle; the window-memory entry of the known weaknesses
is gone.

Open:

- The netlist run of the sign-off's entry `both_resets +grid_tail` takes 16 (1.4.2) to 19 (1.3.3) of the 20
  minutes that the sign-off allows a run, and with two sign-offs side by side it went over once on 1.3.3 (run
  r24's repeat). It is to be shortened, or the sign-off given more time, before the next release.
- No single `make signoff` of the four releases in a clean clone has been run at this commit (run r23 did so
  for 1.3.2 and 1.4.1).
- The bench's twelve runs take 57 to 71 s on 1.3.3 and 1.4.2, against the 40 s that the sign-off's note asks
  for, since the chained frames of `window_tail` add to them.
- With the window hold, `grid_tail` passes even without the grid read order, so no run shows the read order on
  its own; it rests on the argument in [doc/verification.rst](doc/verification.rst), Known weaknesses, as does
  the hold within a line at a column refill.
- Releases 1.2, 1.3 and 1.3.1 stay as signed off, with the outputs' hold at FF under 1.1's: 14 outputs of 1.2 up
  to 13.2 ps, 27 of 1.3 and 1.3.1 up to 17.6 ps (run r22). Release 1.3.3 holds every port to 1.1's.
- Cells inside the SRAM channels and halos are not within 15 um of a spare: 308 of 487 in 1.3.3 (up to
  49.4 um) and 230 of 430 in 1.4.2 (up to 48.9 um), since no spare may stand in a channel.
- The sampled DRC of 1.3.3 and 1.4.2 has run only the sign-off's draws (55 of 273 and 52 of 260 windows),
  without a judged marker ([runs/drc_draws.rst](runs/drc_draws.rst) for the earlier releases).
- The worst hold at FF of 1.4.2 is inside the block, to a grid SRAM data pin (4.4 ps). The SRAMs' timing views
  are typical only, so such figures are estimates.
- On the derivative, `grid_tail` without the read order and the hold gets only three pixels wrong.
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
runs of 1.3.3 and 1.4.2 at four and three taps and their cases without the read order and the window hold; the
cases of the DEF comparison; the `window_tail` runs of 1.3.3 and 1.4.2 at four and three taps and at ten panel
heights, and their cases without the window hold; the bench of 1.3.3 and the lock checks of 1.3.3 and 1.4.2
under `signoff`; the largest-panel run of 1.4.2 and its case; and the early sign-offs of 1.3.3 and 1.4.2 on
their synthesized netlists.

`make signoff` needs up to 41 GB of the machine's 47 for two sign-offs side by side. Each layout stage saves its
database and runs again only when the content of its inputs changes. Release 1.3.3 is `make order` (its copy is
`build/order/tree`), with `order-views`, `order-checks`, `order-population`, `order-port-hold`,
`order-bench-tail`, `order-bench-window` and `order-image`; release 1.4.2 is `make cover` (`build/cover/tree`, with release 1.4's
floorplan in `build/cover/base`), with `cover-views`, `cover-checks`, `cover-population`, `cover-names`,
`cover-sources`, `cover-bench-largest`, `cover-bench-tail`, `cover-bench-window` and `cover-image`. `make drc-draws` runs further draws
of the sampled DRC (`DRC_CONFIG`, `DRC_SEEDS`, and `DRC_GRID="20 13"` for the derivative).
