Release notes
=============

Releases of Shale-BLC are identified by commit. Each is named by the commit at which its signed-off run was made
and by the commit that records that run.

.. list-table::
   :header-rows: 1

   * - release
     - signed-off run
     - run made at commit
     - recorded by commit
   * - 1.4.2
     - r24, in the development build; again in r24's repeat, with the record compared
     - 7f97b63
     - 1309e78
   * - 1.3.3
     - r24, in the development build
     - 7f97b63
     - 1309e78
   * - 1.4.1
     - r22, in the development build; again in r23, one ``make signoff`` in a clean clone of acfaf52
     - 826d4d5
     - dd09714
   * - 1.3.2
     - r22, in the development build; again in r23, one ``make signoff`` in a clean clone of acfaf52
     - 9b0b7d1
     - dd09714
   * - 1.4
     - r20, in the development build; passed again in r21, the build of a clean clone
     - 5bb5b08
     - 3f2fc36 (r20), 345655c (r21)
   * - 1.3.1
     - r19, in the development build; passed again in r21, the build of a clean clone
     - 188be6d (r19), 5bb5b08 (r21)
     - 188be6d (r19), 345655c (r21)
   * - 1.3
     - r18
     - fb73f92
     - c2cd7eb
   * - 1.2
     - r16
     - ea80760
     - aab54b0
   * - 1.1
     - r10
     - 4e285d8
     - 082abe5
   * - 1.0
     - r09
     - 9d0fd91
     - 7131461

Releases 1.2, 1.3, 1.3.1 and 1.4 are built and signed off by ``make signoff`` at commit 6e9c1ec, whose build
holds all six releases up to 1.4. From commit 17c7490 on the port hold step of the routed repair is mended, so a
build of 1.2 or 1.3 from a later commit would not be the signed-off layout, and from commit 9b0b7d1 on the build
holds releases 1.0, 1.1, 1.3.2 and 1.4.1. The makefiles of 1.2 to 1.3.1 (``grade/``, ``spare/``, ``eco/eco2.mk``)
stay in the tree for that reason, outside ``make signoff`` and CI. Releases 1.3.2 and 1.4.1 are built and signed
off by ``make signoff`` at commit 02fe864 (run r23). From commit 57af78a on, ``order/order.mk`` and
``cover/cover.mk`` build releases 1.3.3 and 1.4.2 in their place, and from commit 7f97b63 on the port hold step
holds ports within 4 ps of their reference, so a later build of 1.3.2 would not be its signed-off layout.

Release 1.4.2
-------------

Release 1.4.2 is release 1.4.1 with the window hold (:doc:`specification`, Window rows): a line that completes a
grid row waits until the filter has finished the frame before, so a frame of short lines no longer overwrites
the window-memory rows that the filter's tail of that frame still reads, and it is corrected from the complete
grid. It is a new layout of the derivative on release 1.4's die and pins, and its abstract equals 1.4's byte for
byte. The RTL change is ``cover/05_window_rows.patch``, and ``cover/06_window_rows_bench.patch`` adds the run
``window_tail``.

Release 1.4.2 is signed off by run r24 in the development build at commit 7f97b63: SIGNOFF PASS, 30 checks, with
``--record`` (run record *r24: releases 1.3.3 and 1.4.2*), and again, with the figures compared with the record,
in 31 checks.

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value (run r24)
   * - setup at SS, func and shift
     - +42.7 ps, +4,716.2 ps
   * - hold at FF
     - +4.4 ps (to a grid SRAM data pin), output ports +54.0 ps
   * - throughput, latency
     - 1.062 Gpixel/s (at least 1.06), 18 cycles
   * - clock: sign-off mean; own check at SS, TT, FF; insertion and skew at SS
     - 230.7 ps; 232.0, 171.4, 137.4 ps; 245.4 ps and 23.3 ps
   * - cells
     - 48,244 synthesized, 53,036 placed; SLVT 0; gated flops 98.3%
   * - spares
     - 60 clusters, 780 spares (1.47% of placed cells), every judged cell within 12.6 um
   * - power at TT
     - 51.8 mW (SRAMs 32.8 mW); standard cells 19.32 mW at full load, half load 54.7%, idle 7.9%
   * - static drop
     - VDD 1.44%, VSS 0.95%
   * - wait before line 31 of a frame of short lines, ``window_tail`` and ``grid_tail``
     - 1,833 cycles after line 30 (1,927 at three taps), 2,517 cycles after the last pixel of the frame before

Changes for the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~

* A line that completes a grid row can wait for the filter's tail of the frame before, up to 75 C + 49 cycles
  after that frame's last pixel (:doc:`specification`, Window rows). A well-formed frame never waits.
* New timing models in ``views/1.4.2/``; the abstract, the strap places and the feed points are 1.4's.

Open items
~~~~~~~~~~

Of the 430 cells inside the SRAM channels and halos, 230 lie more than 15 um from a cluster (up to 48.9 um). The worst hold at FF, 4.4 ps inside the block to a grid SRAM data pin, rests on the SRAMs' typical
timing view. The sampled DRC has run only the sign-off's draw, 52 of 260 windows, without a judged marker. The
bench's twelve runs take 69 s, over the 40 s that the sign-off's note asks for. The open items of 1.4.1 stay open.

Release 1.3.3
-------------

Release 1.3.3 is release 1.3.2 with the window hold (:doc:`specification`, Window rows), laid out afresh on the
die and pins that releases 1.1 to 1.3.2 share. Its abstract equals 1.2's byte for byte, so it is a drop-in for
releases 1.2 to 1.3.2. It is built in ``build/order/tree`` from the patches of 1.3.2 and then
``order/03_window_rows.patch`` and ``order/04_window_rows_bench.patch`` (``order/order.mk``), and signed off with
``signoff/shale_blc_order.toml``. Its port hold step holds every port within 4 ps of release 1.1's hold slack at
FF, and every data port keeps at least that slack.

Release 1.3.3 is signed off by run r24 in the development build at commit 7f97b63: SIGNOFF PASS, 30 checks, with
``--record`` (run record *r24: releases 1.3.3 and 1.4.2*). The repeat that compared the figures with the record
passed every check but ``gatesim``, whose netlist run of the entry ``both_resets +grid_tail`` gave no verdict
within the sign-off's 20 minutes beside the other sign-off; ``gatesim`` alone then passed, 24 of 24, that run
taking 1,132 to 1,152 s.

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value (run r24)
   * - setup at SS, func and shift
     - +35.5 ps, +4,711.4 ps
   * - hold at FF
     - +6.6 ps (scan path between two spare flops), output ports +55.5 ps; every data port at or above 1.1's
       slack, least margin +2.54 ps (``m_axis_tdata[11]``)
   * - throughput, latency
     - 1.219 Gpixel/s (at least 1.215), 18 cycles
   * - clock: sign-off mean; own check at SS, TT, FF; insertion and skew at SS
     - 234.9 ps; 233.3, 172.5, 138.4 ps; 251.8 ps and 32.5 ps
   * - cells
     - 50,067 synthesized, 56,458 placed; SLVT 0; gated flops 98.3%
   * - spares
     - 62 clusters, 806 spares (1.43% of placed cells), every judged cell within 11.8 um
   * - power at TT
     - 69.1 mW (SRAMs 46.6 mW); standard cells 22.91 mW at full load, half load 54.3%, idle 7.0%
   * - static drop
     - VDD 1.60%, VSS 1.15%
   * - wait before line 31 of a frame of short lines, ``window_tail`` and ``grid_tail``
     - 2,733 cycles after line 30 (2,827 at three taps), 3,417 cycles after the last pixel of the frame before

Changes for the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~

* A line that completes a grid row can wait for the filter's tail of the frame before, as for 1.4.2.
* New timing models in ``views/1.3.3/``, with every port's hold slack at FF at least 1.1's.
* A new base: a later metal-only change takes release 1.3.3's base and its spares.

Open items
~~~~~~~~~~

Of the 487 cells inside the SRAM channels and halos, 308 lie more than 15 um from a cluster (up to 49.4 um); no spare may stand in a channel. The sampled DRC has run only the sign-off's draw, 55 of 273 windows, without a judged marker. The
bench's twelve runs take 60 to 71 s, over the 40 s that the sign-off's note asks for. The netlist run of
``both_resets +grid_tail`` takes about 19 of the sign-off's 20 minutes, and went over once. The open items of 1.3.2
stay open.

Release 1.4.1
-------------

Release 1.4.1 is release 1.4 with the grid reads held behind the filter's writes (:doc:`specification`, Grid
read order): a frame of short lines right after a well-formed frame is corrected from the complete grid of that
frame, where release 1.4 could read cells that the filter had not yet written. It is a new layout of the
derivative on release 1.4's die and pins, and its abstract equals 1.4's byte for byte. The RTL change is
``cover/03_grid_reads.patch``, and ``cover/04_grid_reads_bench.patch`` adds the run ``grid_tail``.

Release 1.4.1 is signed off by run r22 in the development build at commit 826d4d5: SIGNOFF PASS, 30 checks
(run record *r22: releases
1.3.2 and 1.4.1*).

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value (run r22)
   * - setup at SS, func and shift
     - +31.4 ps, +4,734.0 ps
   * - hold at FF
     - +3.9 ps (to a grid SRAM data pin), output ports +53.0 ps
   * - throughput, latency
     - 1.062 Gpixel/s (at least 1.06), 18 cycles
   * - clock: sign-off mean; own check at SS, TT, FF; insertion and skew at SS
     - 235.5 ps; 233.1, 172.0, 138.2 ps; 246.9 ps and 26.2 ps
   * - cells
     - 48,762 synthesized, 53,323 placed; SLVT 0; gated flops 98.3%
   * - spares
     - 60 clusters, 780 spares (1.46% of placed cells), every judged cell within 12.7 um
   * - power at TT
     - 51.5 mW (SRAMs 32.8 mW); standard cells 19.06 mW at full load, half load 54.2%, idle 6.9%
   * - static drop
     - VDD 1.44%, VSS 0.92%
   * - longest wait after a short line, ``grid_tail``
     - 85 cycles (24 at three taps)

Changes for the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~

* A short line right after a well-formed frame can hold ``s_axis_tready`` low for longer, until the filter has
  written the cells that the next window reads (:doc:`specification`, Upsampler window). A well-formed frame
  never waits.
* New timing models in ``views/1.4.1/``; the abstract, the strap places and the feed points are 1.4's.
* The clock tree takes a common trunk at its root buffer in place of 1.4's root cell, and meets the same target.

Open items
~~~~~~~~~~

Of the 422 cells inside the SRAM channels and halos, 247 lie more than 15 um from a cluster (up to 49.0 um). The worst hold at FF, 3.9 ps inside the block to a grid SRAM data pin, rests on the SRAMs' typical timing view. The sign-off's clock latency, 235.5 ps, lies 1.1 ps under the goal's upper bound. ``grid_tail`` without the read order gets only three pixels wrong on the derivative, so a change to the filter's timing could hide the fault from it. The sampled DRC has run only the sign-off's draw, 52 of 260 windows, without a judged marker. The open items of 1.4 stay open.

Release 1.3.2
-------------

Release 1.3.2 is release 1.3.1's function with the grid reads held behind the filter's writes
(:doc:`specification`, Grid read order), laid out afresh with spare cells in its base, on the die and pins that
releases 1.1 to 1.3.1 share. Its abstract equals 1.2's byte for byte, so it is a drop-in for releases 1.2 to
1.3.1. It is built in ``build/order/tree`` from the patches of 1.3.1 and then ``order/01_grid_reads.patch`` and
``order/02_grid_reads_bench.patch`` (``order/order.mk``), and signed off with ``signoff/shale_blc_order.toml``.
Its routed repair takes the mended port hold step, so every data port keeps at least release 1.1's hold slack
at FF, outputs included.

Release 1.3.2 is signed off by run r22 in the development build at commit 9b0b7d1: SIGNOFF PASS, 30 checks
(run record *r22: releases 1.3.2 and 1.4.1*).

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value (run r22)
   * - setup at SS, func and shift
     - +48.0 ps, +4,727.2 ps
   * - hold at FF
     - +4.2 ps (to a grid SRAM data pin), output ports +50.6 ps; every data port at or above 1.1's slack, least
       margin +0.78 ps (``m_axis_tdata[1]``)
   * - throughput, latency
     - 1.219 Gpixel/s (at least 1.215), 18 cycles
   * - clock: sign-off mean; own check at SS, TT, FF; insertion and skew at SS
     - 229.8 ps; 232.0, 170.9, 136.4 ps; 261.3 ps and 46.6 ps
   * - cells
     - 49,856 synthesized, 55,778 placed; SLVT 0; gated flops 98.3%
   * - spares
     - 62 clusters, 806 spares (1.45% of placed cells), every judged cell within 11.8 um
   * - power at TT
     - 69.0 mW (SRAMs 46.6 mW); standard cells 22.82 mW at full load, half load 54.4%, idle 7.3%
   * - static drop
     - VDD 1.59%, VSS 1.35%
   * - longest wait after a short line, ``grid_tail``
     - 517 cycles (611 at three taps)

Changes for the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~

* A short line right after a well-formed frame can hold ``s_axis_tready`` low for longer, as for 1.4.1.
* The outputs' hold slack at FF is at least 1.1's, where 1.2 to 1.3.1 had up to 17.6 ps less; the timing models
  in ``views/1.3.2/`` give the new arcs.
* A new base: a later metal-only change takes release 1.3.2's base and its 806 spares, not 1.3's.

Open items
~~~~~~~~~~

Of the 505 cells inside the SRAM channels and halos, 321 lie more than 15 um from a cluster (up to 49.4 um); no spare may stand in a channel. The worst hold at FF, 4.2 ps inside the block to a grid SRAM data pin, rests on the SRAMs' typical timing view. The sampled DRC has run only the sign-off's draw, 55 of 273 windows, without a judged marker. No run makes a column refill wait for the filter (:doc:`verification`, Known weaknesses). The bench's twelve runs take 45 s, over the 40 s that the sign-off's note asks for. The open items of 1.3 stay open but the outputs' hold, which 1.3.2 holds to 1.1's.

Release 1.4
-----------

Release 1.4 is ``shale_blc_cover``, a derivative macro for the cover-screen pipe, with panels of at most
1080 x 2520 (:doc:`specification`, Cover-screen derivative). It has the function of release 1.3.1, spare cells in
its base as in 1.3, and the clock (941 ps), ports, port budgets, latency and every locked limit of release 1.0.
Its grid store holds four ``fakeram_256x64`` in place of six, ``WIDTH`` and ``HEIGHT`` reset to and are limited at
1080 and 2520, and its outline, 192.67 x 120.42 um (23,202 um2, 10% under 1.0's), is derived at 52% starting
utilization from its first synthesis. It is built in ``build/cover/tree`` from its own synthesis to GDS by the same
scripts and signed off with ``signoff/shale_blc_cover.toml``, which includes the locked
``signoff/shale_blc_cover.limits.toml``. Macro, top module, Liberty cell and GDS structure are named
``shale_blc_cover``, and no name in its views names another object in 1.3's views.

Release 1.4 is signed off by run r20, its whole sign-off in the development build at commit 5bb5b08: SIGNOFF
PASS, 29 checks, and every own check of release 1.3 passed on it, with the names check, the feed-point check and
the largest-panel run (run record *r20: release 1.4, the cover-screen derivative*). A clean clone of that commit
rebuilt its layout byte for byte, and the sign-off passed again in that build, 30 checks with the recorded figures
(run record *r21*). No single ``make signoff`` in a clean clone has yet signed off it with the other five
configurations.

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value (run r20)
   * - setup at SS, func and shift
     - +27.4 ps, +4,731.1 ps
   * - hold at FF
     - +1.3 ps (to a grid SRAM data pin), output ports +51.6 ps
   * - throughput, latency
     - 1.062 Gpixel/s (at least 1.06), 18 cycles
   * - clock: sign-off mean; own check at SS, TT, FF; insertion and skew at SS
     - 232.2 ps; 230.9, 170.4, 136.6 ps; 245.5 ps and 27.0 ps
   * - outline, starting utilization
     - 192.67 x 120.42 um (23,202 um2), 51.9% with scan flops and spares
   * - cells
     - 48,230 synthesized, 53,670 placed; SLVT 0; gated flops 98.3%
   * - spares
     - 60 clusters, 780 spares (1.45% of placed cells), every judged cell within 12.6 um
   * - power at TT
     - 51.6 mW (SRAMs 32.8 mW); standard cells 19.11 mW at full load, half load 54.3%, idle 6.9%
   * - static drop
     - VDD 1.44%, VSS 0.93%
   * - scan
     - 16 chains of 649 or 650 flops, the 60 spare flops in chain 5

Changes for the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~

* A new macro: its own outline, pins (1.0's edges and order on each edge, spread over the shorter edges), strap
  places and views under ``views/1.4/``; see :doc:`integration`, Release 1.4.
* Registers: ``WIDTH`` and ``HEIGHT`` reset to 1080 and 2520 and are limited there (:doc:`interface`,
  Cover-screen derivative).
* The 60 spare flops are in one scan chain; the chains hold 649 or 650 flops.

Open items
~~~~~~~~~~

The clean run of all six configurations. Of the 445 cells inside the SRAM channels and halos, 256 lie more than 15 um from a cluster (up to 49.0 um). The worst hold at FF, 1.3 ps inside the block, rests on the SRAMs' typical timing view. The sampled DRC has covered 113 of 260 windows in three draws, without a judged marker. The open items of 1.3 stay
open.

Release 1.3.1
-------------

Release 1.3.1 is the black-level pass-through: a pixel whose R, G and B are each below 64 leaves the block
unchanged, its gain exactly 1.0 whatever the curve, tables, ratio and grid (:doc:`specification`, Black-level
pass-through). Everything else is release 1.3's. The change was made on release 1.3's routed database by
rewiring seven spare gates of clusters 61 and 2, with every base layer unchanged: 25 nets were routed alone on M2
to M7, no cell was added, removed, moved or resized, and M1, V7, M8, V8 and M9 are 1.3's (run record *r17:
releases 1.3 and 1.3.1*). The RTL, model and bench change stands as ``eco/03_black_level.patch`` and
``eco/04_black_level_bench.patch``, and ``signoff/shale_blc_eco2.toml`` signs it off.

Release 1.3.1 is signed off by run r19, its whole sign-off in the development build on the layout of run r18
(final DEF equal byte for byte): SIGNOFF PASS, 31 checks (run record *r19: release 1.3.1 under the frozen
exception*). Runs r17 and r18 had ended SIGNOFF OPEN on one item of ``frozen``, ``layer/M1``, which then stood in
``signoff/pending`` as a tool item; that row was wrong. A frozen layer is the wiring on it, vias included, and the
change lands V1 vias on the M1 pins that it rewires, or takes them off, on 23 nets. These nets are now listed under
``except`` in ``signoff/shale_blc_eco2.toml``, each one of the 25 nets of the ``nets_rerouted`` goal; the other two
bit nets took their new via where a tie net's via stood and show no change. ``make eco2-masks`` still compares the
whole merged M1, M8, V8 and M9 masks with 1.3's. Every figure of the sign-off is 1.3's: setup at SS +39.4 ps, hold
at FF +7.0 ps, clock latency 234.3 ps, power 69.44 mW; ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` are 0 and ``nets_rerouted`` is 25, the bound. The sign-off passed again, 31 checks, in the build of
a clean clone of commit 5bb5b08 (run r21). No single ``make signoff`` in a clean clone has yet signed off 1.3.1 with
the other configurations.

Changes for the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The function: near-black pixels are no longer lifted.
* The abstract equals 1.3's (and 1.2's) byte for byte; new timing models in ``views/1.3.1/``.
* A later metal-only change takes release 1.3's base; 799 spares remain free.

Open items
~~~~~~~~~~

The clean run of all six configurations. The sampled DRC has covered 117 of 273 windows in three draws, six of
the 20 windows that the change touches. The open items of 1.3 stay open.

Release 1.3
-----------

Release 1.3 is release 1.2 with spare cells in its base: 62 clusters of 13 spares and two tie cells on a
triangular grid over the standard-cell area, 806 spares in all (1.44% of the placed cells), none over the SRAMs,
their halos or the channels between them (:doc:`specification`, Spare cells). It is built from the same
synthesized netlist as release 1.2 in ``build/spare/tree`` and signed off with ``signoff/shale_blc_spare.toml``
at the grade's limits. It is a drop-in for release 1.2, with the same outline, pins, ports and LEF. It is signed
off by run r18, one ``make signoff`` in a clean clone of commit fb73f92, which gave SIGNOFF PASS for it and for
releases 1.0 to 1.2 on byte-identical layouts, and in which every own check of the five releases passed (run
records *r17: releases 1.3 and 1.3.1* and *r18: the five releases in one call*).

What the spares cost against 1.2: setup at SS +39.4 ps (1.2: +57.9 ps), hold at FF +7.0 ps (+6.8 ps), the
same sign-off clock latency (234.3 ps), power 69.45 mW (+0.42 mW, 0.31 mW of it in the clock), cell area
+45.6 um2 (0.5%), gated flops 98.3% (98.9%).

Changes for the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The common trunk of ``clk`` stands at the pin; the mean arrival at the registers is unchanged.
* New timing models in ``views/1.3/``; a parent built for 1.2 is to be timed again with them.
* The 62 spare flops are in scan chain 4; chains hold 650 or 651 flops.

Open items
~~~~~~~~~~

The 343 cells inside the SRAM channels that lie more than 15 um from a cluster (up to 49.3 um) are outside the
spare population's reach; no spare may stand in a channel. The sampled DRC has covered 117 of 273 windows in
three draws. The outputs' hold slack at FF is further under 1.1's than in 1.2, for the cause given there: 27
outputs, up to 17.6 ps on ``m_axis_tdata[19]`` (40.4 against 58.1 ps), read in run r22 on the layout as built at
commit 6e9c1ec; release 1.3.1 has the same figures. The open items of 1.2 stay open.

Release 1.2
-----------

Release 1.2 is a speed grade of release 1.1: the same function, with the BT.2020 luma weights, at a ``clk``
period of 820 ps (1.22 GHz) instead of 941 ps, for the primary pipe of a 165 Hz panel. It is a drop-in for
release 1.1: the same outline, pins, pin order and ports, and the same mean clock arrival at the registers
within 5 ps at SS, TT and FF. It is built from its own synthesis to GDS in ``build/grade/tree``, a copy of the
project with the patches of ``eco/`` and ``grade/``, and signed off with ``signoff/shale_blc_1220.toml``, whose
limits (``signoff/shale_blc_1220.limits.toml``) are the locked ones with the period and the clock-domain
bounds at 0.820 ns and the throughput goal at 1.215 Gpixel/s. Releases 1.0 and 1.1 build and sign off as
before: ``make signoff`` rebuilds the byte-identical 1.0 layout, the 1.1 ECO on it, and the grade.

Release 1.2 is signed off by run r16, one ``make signoff`` in a clean clone of commit ea80760: its configuration
gave SIGNOFF PASS, the configurations of releases 1.0 and 1.1 gave SIGNOFF PASS in the same call, and every own
check of the three releases passed (run record *r15 and r16: the three releases signed off in one call*). The
layout and figures are those of runs r13 and r14 (commits 94c8699 and e865b5b), which gave SIGNOFF PASS for
release 1.2 on the same layout. Run r15 lost the 1.0 sign-off to the machine's memory with three sign-offs side
by side; ``make signoff`` now runs the 1.2 sign-off after the other two, beside the own checks.

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, ``func`` and ``shift``
     - +57.9 ps at 820 ps, +4,703.8 ps
   * - hold slack at FF, both modes
     - +6.8 ps
   * - throughput, latency
     - 1.219 Gpixel/s at 820 ps (goal at least 1.215), 18 cycles
   * - mean clock arrival at the registers, SS
     - 234.3 ps in the sign-off (1.1: 231.6 ps)
   * - clock insertion and skew at SS, own check
     - 250.3 ps and 30.6 ps
   * - cells
     - 50,103 synthesized, 55,867 placed; no SLVT cell
   * - power at TT, workload at 820 ps
     - 69.0 mW, of which 46.6 mW in the SRAMs; standard-cell ratios half load 53.6%, idle 5.7% of
       22.86 mW
   * - static drop
     - 1.60%

Changes for the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``clk`` at 820 ps; the port budgets stay in ps.
* The abstract equals that of 1.1 byte for byte.
* New timing models in ``views/1.2/`` (SS, TT, FF, and shift mode at SS and FF), whose port arcs differ from
  1.1's; a parent built for 1.1 is to be timed again with them. Every functional data input keeps at least
  1.1's hold slack at FF against the budget; outputs keep at least 42.5 ps, but not 1.1's (see Open items).
  See :doc:`integration`, Release 1.2.
* Power rises with the clock: 69.0 mW against 61.4 mW for 1.1.

Open items
~~~~~~~~~~

The open items of 1.1 stay open. The output ports' hold slack at FF is not held to 1.1's: 14 outputs have up to
13.2 ps less on ``m_axis_tdata``, still at least 42.5 ps against the budget, because the port hold step gave an
output a positive minimum delay, which the hold repair took as slack, so it added no cell at the outputs
(release 1.3.2 takes the mended step). The common trunk serves the tree target and
gains no setup; a shorter tree under a longer shared trunk was not tried. The sampled DRC has not covered
every window of either layout (run record *DRC draws on releases 1.1 and 1.2*). The block has not been timed
flat inside a parent, where its hold slack at FF inside the block (6.8 ps) may read worse (:doc:`integration`,
Port budgets).

Release 1.1
-----------

Release 1.1 takes the BT.2020 luma weights, ``Y = (67 * R + 174 * G + 15 * B + 128) >> 8``, in place of those
of release 1.0, ``Y = (54 * R + 183 * G + 19 * B + 128) >> 8``, with the same rounding and width. The grid
statistics and the upsampler's range weight both read this luma. Nothing else in the function changes.

The change was made as an ECO on the routed database of release 1.0 (run record *r10: release 1.1, the BT.2020
luma weights as an ECO*). The RTL, model and testbench of 1.0 stay as they are, and the change to them stands
as the patches of ``eco/``, which make applies to a copy in ``build/eco1/tree``. ``make eco1`` builds the 1.1
database from the 1.0 database, and ``make signoff`` signs off both releases in one call, 1.1 with
``signoff/shale_blc_eco1.toml``, which includes the same locked limits and adds a frozen table and goals of its
own.

Release 1.1 is signed off by run r10: one ``make signoff`` in a clean clone of commit 4e285d8, which rebuilt
release 1.0, built the ECO on its final database and gave SIGNOFF PASS for both configurations, with the
project's own checks of both passing in the same call. The release is recorded by commit 082abe5, which changes
documents and run records only.

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, ``func`` and ``shift``
     - +22.8 ps, +4,745.8 ps (1.0: +43.2 ps, +4,745.4 ps)
   * - hold slack at FF, both modes
     - +7.4 ps
   * - ECO
     - 159 cells added, 143 removed, none of the 1.0 cells moved or resized, 489 nets rerouted, 0 router
       violations
   * - cells
     - 48,871 synthesized from the patched RTL (the sign-off's count); the layout holds 52,791 logic cells
   * - die, pins, clock insertion, power, IR drop
     - as in 1.0

Changes for the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~

* None at the pins: the abstract equals that of 1.0 byte for byte.
* The timing models in ``views/1.1/`` differ from 1.0's in the minimum period of ``clk`` at SS (934.2 ps, was
  903.8 ps) and in the arcs of ``s_axis_tdata`` (up to 4.7 ps); see :doc:`integration`, Release 1.1.
* Shift-mode timing models at SS and FF are new.

Open items
~~~~~~~~~~

The open items of 1.0 below stay open. The bench now takes about 38 s of the 40 s allowed, and its luma run is
chained after ``min_panel``, because the sign-off allows twelve runs.

Release 1.0
-----------

Release 1.0 of Shale-BLC is the hard macro ``shale_blc`` as signed off by run r09: one ``make signoff`` from a
clean clone of commit 9d0fd91, which built synthesis, the layout, the hand-off views and the GDS from the
committed files and gave SIGNOFF PASS, with every check of the project's own passing in the same call. Run r08
(commit 7b4c790) built the same layout, byte for byte, and gave the same verdict. The commits after 9d0fd91, up
to commit 7131461 that records the release, change documents and run records, and the name of the equivalence
proof's make target (now ``equivalence``), after which CI was run again on a clean clone and passed. The RTL is
the one frozen at commit 722cb28 (:doc:`specification`, RTL freeze).

What the integrator receives, from ``make views`` on the final database, is described in :doc:`integration`: the
GDS, the LEF abstract, Liberty models at SS, TT and FF, the netlist, the parasitics and the parent constraints in
``func`` and ``shift``. The LEF and the Liberty models are committed under ``views/``, and the sign-off compares
them with the ones it rebuilds.

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock
     - 941 ps (1.0625 GHz), ``ring_clk`` 10 ns
   * - setup slack at SS, ``func`` and ``shift``
     - +43.2 ps, +4,745 ps
   * - hold slack at FF, both modes
     - +7.4 ps
   * - cells
     - 48,380 synthesized, 52,775 placed logic cells
   * - die
     - 203.04 x 126.90 um (25,766 um2)
   * - throughput and latency
     - 1.0623 Gpixel/s, 18 cycles
   * - power at TT on the workload
     - 61.4 mW, of which 42.8 mW in the SRAMs (their Liberty figures and the 2 mW for each that the sign-off adds)
   * - static IR drop
     - VDD 1.44%, VSS 1.20%

Changes since the first signed-off layout (r05)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Timing repair on the routed layout is an ECO stage with its own database and make target.
* Hold cells fell from 8,253 to 559. The scan chains follow the clock gates' branches, the kit's delay cells are
  free for hold repair, and the 6 ps hold margin is carried as uncertainty, so that no end that meets it gets a
  cell. In shift mode, paths from ``ring_clk`` to ``clk`` are left out of hold, as in functional mode.
* The clock root nets are routed with double spacing.
* The testbench checks the grid macros' pins, and two former mutant survivors are caught.
* The hand-off views are built by ``make views`` and rebuilt by every ``make signoff``.

Open items and estimates
~~~~~~~~~~~~~~~~~~~~~~~~

* The SRAMs have a typical timing view only. Their paths, their power and the IR drop are estimates, and the
  SRAM paths carry a doubled derate for that reason.
* The DRC deck of the sign-off samples 55 of the die's 273 windows. The other windows were not run.
* The Liberty models carry no on-chip variation derates. The parent constraints keep the derates of the block,
  and :doc:`integration` gives how the model compares with the block's own port slack.
* Core M8 carries no straps, because an M8 strap would cut the rails under it off their stacks. The IR figures
  assume that the parent feeds every M9 strap at both ends.
* Two mutants survive and are argued unobservable at the ports (:doc:`verification`, Surviving mutants).
* The bench took 35.6 s in r08 of the 40 s that the sign-off allows for all runs together.
* The reset of run ``clk_reset`` that meets the filter's last grid write is placed by a cycle count taken from a
  simulation (:doc:`verification`, Known weaknesses).
