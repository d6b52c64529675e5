r20: release 1.4, the cover-screen derivative
=============================================

Run r20 is the development of release 1.4, ``shale_blc_cover``, in the development build: its first synthesis and
outline, four layouts, the trials that set its spare grid and its clock root, and its sign-off and own checks on the
last layout. The configuration is ``signoff/shale_blc_cover.toml``, the build ``build/cover/tree`` (``make cover``),
and the scripts and settings are those of commit 5bb5b08.

Synthesis and outline
---------------------

The derivative's patched RTL synthesizes to 48,230 cells, 10,331 of them flops (area 10,752.6 um2 with the SRAMs),
against 50,103 for release 1.2 at 820 ps. The floorplan derives the outline by release 1.0's rule with the spare
population counted: 8,180.5 um2 of cells with every flop as its scan twin, 115.5 um2 of spares in 60 clusters,
3,394.2 um2 of SRAMs, a core of 190.51 x 118.26 um (51.9%) and a die of 192.67 x 120.42 um, 23,201.6 um2.
The sign-off's goal ``die_area_um2`` is set to 23,201 to 23,202 um2 from it, under the locked 24,300 um2.

Layouts and trials
------------------

Each layout ran from synthesis to GDS in 3 to 4 minutes on eight threads.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - result
   * - 1
     - spares at release 1.3's covering radius of 12 um
     - 68 clusters (49 on the grid, 19 at keep-out edges), 884 spares, 1.65% of 53,570 placed cells, over the
       population's 1.5%
   * - 2
     - covering radius 13 um
     - 60 clusters (45 and 15), 780 spares, 1.45%, worst judged cell 12.6 um from a cluster; the pins, placed
       freely on their edges, were not in release 1.0's order on the east, north and west edges
   * - 3
     - pins in release 1.0's order, scaled to the derivative's edges (``PIN_ORDER_FROM``)
     - pin order passes; a trunk buffer at the ``clk`` pin took the mean to 235.7 ps at SS (own check), and
       ``--only clocks,goals`` failed ``clock_latency_ns`` at 243.7 ps: ``clk`` read 237.0 ps and ``ring_clk``,
       whose four delay buffers took it 10 ps past ``clk`` at the tree stage, 243.7 ps
   * - 4
     - a delay buffer that takes ``ring_clk`` past ``clk`` is taken out; the routed stage sized the ``clk`` root
       to the size nearest the target by its own estimate (BUFx10, 232.6 ps)
     - whole sign-off FAIL on ``clock_latency_ns`` alone, 238.6 ps (own check 237.1 ps); ``ring_clk`` 218.7 ps
   * - 5
     - root cell named from the trials below (``CLOCK_ROOT_CELL=BUFx12f``), no trunk
     - own check 230.9, 170.4 and 136.6 ps at SS, TT and FF; sign-off below

The root cells were each carried from layout 4's routed database to a final layout in a scratch copy (the same
scripts, three threads; the final DEF of BUFx12f equals the eight-thread build's byte for byte), and read by the
own check at SS: BUFx16f (the tree builder's, no trunk) 226.3 ps, BUFx12f 230.9, BUFx24 234.6, BUFx10 237.1,
BUFx12 237.4 and BUFx8 244.0 ps. The routed stage reads about 4.7 ps less than the final layout for a new root
cell, because the cell's pins move and its nets are routed again.

The first whole sign-off of layout 4 also failed ``design``: the bench then read the grid store's signals through
hierarchical names under a parameter, and the sign-off allows no reference from the bench into the design. The
probes now stand in ``tb/grid_probes.sv``, bound into the bench only for ``largest_panel``; the signed-off bench
holds none.

Sign-off
--------

The whole sign-off of layout 5, ``signoff run signoff/shale_blc_cover.toml -j 7 --record``, gave SIGNOFF PASS:
29 checks passed, and frozen, antenna, levels, faults and record had nothing to judge (the record was written,
``runs/signoff.csv``). It took 47.4 minutes beside the own checks. The excerpt is ``runs/signoff_1.4.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, func / shift
     - +27.4 / +4,731.1 ps (u_downsample.cell_part[0] to the row accumulator's write data)
   * - hold at FF, func and shift
     - +1.3 ps (u_bilateral.word[19] to a grid SRAM's write data); output ports +51.6 ps
   * - ``clock_latency_ns``
     - 0.23216 ns (goal 0.2266 to 0.2366); ``ring_clk`` 218.7 ps
   * - clock slew, port skew
     - 29.8 ps at TT; 8.6 ps at SS on the ``clk`` port registers
   * - ``die_area_um2``
     - 23,202 (goal 23,201 to 23,202; locked at most 24,300)
   * - throughput, latency
     - 1.0623 Gpixel/s (at least 1.06), 18 cycles
   * - power at TT, workload
     - 51.58 mW: SRAMs 32.82, clock 3.99, sequential 8.52, combinational 6.25, leakage 0.85
   * - static drop
     - VDD 1.44% (10.1 mV at the window memory), VSS 0.93%
   * - DRC, LVS
     - pass; the sampled deck drew 52 of the die's 260 windows
   * - cells
     - 48,224 in the synthesized netlist as the sign-off counts them, 48,129 in the design of 100,000 planned

Further checks and own checks
-----------------------------

Every own check of release 1.3 passed on layout 5 (``make cover-checks``, ``cover-population``), and so did the
checks of the derivative's own:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, outline, pins and pin order, SRAMs, layers, chains
     - 0 failed; 192.67 x 120.42 um, aspect 1.600, 51.9% with scan flops and spares; pin order on every edge as
       in release 1.0
   * - clock at SS: insertion, skew
     - 245.5 ps, 27.0 ps
   * - tree target, SS / TT / FF
     - 230.9 / 170.4 / 136.6 ps
   * - four-state reset, RTL and netlist
     - 0 unknown (1,080-pixel lines)
   * - scan shift
     - 16 chains, 1,364 cycles, 0 failed
   * - gated flops, SLVT
     - 98.3% (10,214 of 10,391), 0 of 53,670 cells
   * - power ratios (standard cells at TT)
     - half load 54.3%, idle 6.9% of 19.108 mW (``runs/power_ratios_1.4.txt``)
   * - spare population
     - 60 clusters match the mix, 780 spares and 120 ties, 1.45% of 53,670 placed cells, every judged cell within
       12.62 um; 445 cells in channels and halos not judged, 256 of them beyond 15 um (up to 48.96 um); the three
       broken copies fail for their own reasons
   * - names against release 1.3's views
     - 0 clashes; 129 shared GDS structures identical; the planted via and library name fail
   * - feed points of the configuration against the layout
     - equal; release 1.3's fail
   * - placed netlist against the patched RTL
     - EQUIVALENT
   * - views against the block, shift views, parent routing trial
     - passed; the trial routed two copies of the abstract with 0 violations
   * - ``largest_panel`` and its case
     - BENCH PASS, 6 conflicts and 3 reads beside a write to the other macro of their grid, every macro written
       500 times at all 224 addresses; the case fails with a pixel mismatch in frame 3

The cell breakdown of the final layout: 48,224 synthesized cells, of which repair removed 729; 819 clock tree
buffers, 928 hold buffers (177 at SRAM inputs), 2,775 setup and slew repairs, 3,057 tap cells and 780 other
cells, the spare gates and flops, among 56,727 standard cells, fill aside.

Not done
--------

No ``make signoff`` in a clean clone has signed off the six configurations together. Release 1.4's sign-off passed
again, 30 checks with the record, in the build of a clean clone of commit 5bb5b08, whose 1.4 DEF equals this run's
(run record *r21*). No further DRC draw of the derivative was made beyond the sign-off's own sample.
