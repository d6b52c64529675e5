Shale-BLC integration
=====================

Shale-BLC is delivered as one flat hard macro, ``shale_blc``, of 203.04 x 126.90 um in the ASAP7 kit. It runs
its pixel path on ``clk`` at 941 ps and its register ring on ``ring_clk`` at 100 MHz, and it is fed from M9
straps that the parent continues across its north and south edges. The chip places two copies, one in the
primary pipe and one in the cover-screen pipe. The function and the register map are given in
:doc:`specification` and :doc:`interface`.

Every figure on this page, unless it names another run, comes from run r07, a whole ``make signoff`` in a clean
clone of commit bf87f98. Run r08, the signed-off run of release 1.0 (commit 7b4c790), rebuilt the same layout,
byte for byte.

Release 1.1
-----------

Release 1.1 changes only the luma weights (:doc:`specification`, Luma), as an ECO on the routed database of
release 1.0 (run record *r10: release 1.1, the BT.2020 luma weights as an ECO*). Nothing changes at the pins.
The 1.1 abstract (``views/1.1/shale_blc.lef``) equals the 1.0 abstract byte for byte: outline, pins, layers,
keep-outs and supply straps are the same, and so are the clock insertion and the parent constraints of the
tables below. In the timing models of ``views/1.1/`` the minimum period of ``clk`` at SS rises from 903.8 to
934.2 ps, still under the 941 ps period, because the new luma cone is the block's worst path. The setup and hold
arcs of ``s_axis_tdata`` move by up to 4.7 ps at SS (3.2 ps at TT, 2.1 ps at FF); the cause of that was not
traced. Every other arc moves by at most 0.1 ps. A parent that met timing with the 1.0 models should be timed
again with the 1.1 models for the pixel input. Release 1.1 also adds the shift-mode models at SS and FF
(``views/1.1/shale_blc_shift_ss.lib`` and ``_ff.lib``, see `Shift-mode timing`_).

Release 1.2
-----------

Release 1.2 is the speed grade of release 1.1 at 1.22 GHz: the same function with ``clk`` at 820 ps, built
from its own synthesis to GDS (:doc:`specification`, Speed grade at 1.22 GHz; run record *r12: release 1.2,
the speed grade at 820 ps*). It is a drop-in for release 1.1. The figures of this section come from run r14,
and run r16, the signed-off run of release 1.2, gave the same layout and figures.

* Abstract: ``views/1.2/shale_blc.lef`` equals the 1.1 abstract byte for byte (``make grade-views-check``
  compares them): outline, pins, pin order, layers, keep-outs and supply straps are the same. The grade uses no
  SLVT cell, so its abstract has no SLVT implant layer.
* Clock: the parent drives ``clk`` at 820 ps. The mean clock arrival at the registers, to which the port
  budgets are referred, is 234.3 ps at SS in the sign-off (1.1: 231.6 ps), and 235.2, 173.3 and 138.7 ps at SS, TT and FF
  in the project's own check (1.1 read by the same check: 230.3, 170.1 and 136.6 ps). A parent's port flops
  balanced to 1.1 stay balanced.
* Port budgets: unchanged in ps (380 in, 420 out, ring 4 ns), so the parent's side of every pixel port path
  keeps its time while the block's side shrinks by 121 ps. ``rst_n``, ``m_axis_tready`` and the pixel inputs
  are timed at 820 ps.
* Hold at the ports: at FF every functional data input keeps at least the hold slack that release 1.1 had at
  that pin against the budget. Outputs are not held so, because the port hold step of this layout gave them a
  positive minimum delay, which the hold repair took as slack: their hold slack at FF is at least 42.5 ps
  against the budget, up to 13.2 ps less than 1.1's on ``m_axis_tdata`` (14 outputs). In releases 1.3 and 1.3.1
  27 outputs are under 1.1's, by up to 17.6 ps. Releases 1.3.2 and 1.3.3 hold every port to 1.1's slack.
* Timing models: ``views/1.2/`` holds the Liberty models at SS, TT and FF and the shift-mode models at SS and
  FF. Against 1.1's, the first table value of each arc (smallest slew and load) moves as ``make grade-arcs``
  prints: at FF the hold arcs of ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` and ``rst_n`` fall by
  8.9 to 28.5 ps, those of ``s_axis_tuser`` and ``m_axis_tready`` rise by 2.0 and 6.6 ps, and the outputs'
  clock-to-output moves by -8.2 to +17.8 ps; the minimum period of ``clk`` at SS is 775.1 ps (1.1: 934.2 ps). A parent built for
  1.1 must be timed again with the 1.2 models, for hold as well as setup.
* Power at 1.22 GHz: 69.0 mW at TT from the sign-off's ``workload`` run at 820 ps (1.1: 61.4 mW at 941 ps),
  of which 46.6 mW in the SRAMs; static drop 1.60% (1.1: 1.44%).
* SLVT share: 0% (cap 28%); the SLVT budget of 11,000 cells by unit was not drawn on.
* Cells: 50,103 synthesized, 55,867 placed cells without the tap and end cells (1.1: 52,791), both by the
  sign-off's count.

Releases 1.3 and 1.3.1
----------------------

Release 1.3 is release 1.2 with spare cells in its base (:doc:`specification`, Spare cells), and release 1.3.1
is the black-level pass-through made on that base by a change of the metal masks alone (:doc:`specification`,
Black-level pass-through). Both are drop-ins for release 1.2. The figures of this section come from run r17.

* Abstract: ``views/1.3/shale_blc.lef`` and ``views/1.3.1/shale_blc.lef`` equal the 1.2 abstract byte for
  byte (``make spare-views-check`` and ``make eco2-views-check`` compare them). The spares lie under the same
  keep-outs, and no pin, strap or outline moved.
* Clock: the mean clock arrival at the registers is 234.3 ps at SS in the sign-off of 1.3, and 232.4, 173.0 and 140.0 ps
  at SS, TT and FF in the project's own check, each within 5 ps of 1.1's. The 62 spare flops are sinks of ``clk``
  on its ungated root, so ``clk`` must run wherever the block is powered, as before.
* Timing models: the models of 1.3 and 1.3.1 are written from their own databases. A parent built for 1.2 is
  to be timed again with them; their arcs against 1.2's are printed by ``make spare-views-check``
  (``build/spare/reports/arcs.txt``).
* Power: 69.45 mW at TT in the sign-off of 1.3 (1.2: 69.02 mW), 0.31 mW more of it in the clock, since the
  spare flops are clocked at every edge. Of the standard cells' 23.27 mW at full load, half load takes 54.3% and
  idle 7.2% (1.2: 53.6% and 5.7%); the idle share rises by the spare flops' clock pins.
* Which base a metal respin takes: a later metal-only change is made on release 1.3's base. Release 1.3.1 uses
  seven of the 806 spares (four NOR3, two NAND2 and an OAI22 of clusters 61 and 2), so a further change on the
  1.3.1 masks finds the rest by the same query; the used spares are those whose outputs are connected. Its masks
  differ from 1.3's on V1 to V6 and M2 to M7 only; M1, V7, M8, V8 and M9 and every base layer are 1.3's.
* Scan: the 62 spare flops stand in chain 4, so the chains hold 650 or 651 flops instead of 646 or 647. A
  pattern set for 1.2 is to be generated again.
* The function of 1.3.1: a pixel whose R, G and B are each below 64 leaves unchanged; firmware that relied on
  lifting near-black pixels through the curve must take that into account.

Release 1.4
-----------

Release 1.4 is a second macro, ``shale_blc_cover``, for the cover-screen pipe (:doc:`specification`, Cover-screen
derivative). A chip with both macros places ``shale_blc`` (release 1.3.1 or earlier) in the primary pipe and
``shale_blc_cover`` in the cover-screen pipe. The sections below that give figures of ``shale_blc`` hold for the
derivative where this section gives none. The figures of this section come from run r20.

* Names: macro, Liberty cell and libraries (``shale_blc_cover_ss`` and so on), GDS top structure and netlist module
  are ``shale_blc_cover``. ``make cover-names`` compares every name in its views with release 1.3's: 129 GDS
  structures (standard cells and vias) are shared and identical, and no name is that of another object. The three
  SRAM masters are abstract in both GDS files and are the kit's.
* Outline: 192.67 x 120.42 um, the core 1.08 um inside it; the SRAMs stand along the south edge, the row
  accumulator and window at the west end and the four grid macros in two back-to-back pairs, the band with its
  channels ending 124.7 um from the west edge.
* Pins: release 1.0's edges, and on each edge release 1.0's order, spread over the derivative's edges. The pixel
  inputs are on M4 on the west edge from y = 45.564 to 51.852 um, the outputs on M4 on the east edge from 34.188
  to 42.444 um, and clocks, resets, ring and scan on M5 on the north edge from x = 1.932 to 190.668 um. The LEF,
  ``views/1.4/shale_blc_cover.lef``, gives every pin's shape.
* Supply: 47 M9 straps, 1.6 um wide, from y = 0.08 um to 0.08 um below the north edge; VSS at
  x = 3.076 + 8k um for k = 0 to 23 and VDD at 7.076 + 8k um for k = 0 to 22. The parent feeds each at both ends,
  as for ``shale_blc``; the feed points are listed under ``[power]`` in ``signoff/shale_blc_cover.toml``.
* Clock: the mean arrival of ``clk`` at the registers is 232.2 ps at SS in the sign-off, and 230.9, 170.4 and 136.6 ps at SS, TT and FF in the
  project's own check, within 5 ps of the tree target of
  releases 1.1 to 1.3.1 at SS, TT and FF, so the port budgets and the parent's balancing are those of
  ``shale_blc``. ``ring_clk`` arrives at 218.7 ps at SS.
* Timing models: ``views/1.4/shale_blc_cover_{ss,tt,ff,shift_ss,shift_ff}.lib``, written from the derivative's own
  database one corner a session, with the port arcs checked against the block flat (``make cover-views-check``).
* Power: 51.6 mW at TT in the sign-off, 32.8 mW of it in the SRAMs; of the standard cells' 19.11 mW at
  full load, half load takes 54.3% and idle 6.9% (``runs/power_ratios_1.4.txt``). The static drop is 1.44% on VDD
  and 0.93% on VSS with the feed above.
* Ring: the derivative is a node of the ring like ``shale_blc``; see `Two copies`_, which holds for one copy of
  each macro.
* Scan: 16 chains of 649 or 650 flops; the 60 spare flops stand in chain 5.
* Firmware: ``WIDTH`` and ``HEIGHT`` reset to 1080 and 2520, and a value of the field above these reads back as
  1080 or 2520 (:doc:`interface`, Cover-screen derivative).

Releases 1.3.3 and 1.4.2
------------------------

Release 1.3.3 replaces releases 1.3.1 and 1.3.2 in the primary pipe, and release 1.4.2 replaces releases 1.4 and
1.4.1 in the cover-screen pipe (:doc:`specification`, Grid read order and Window rows). Each is a new layout on
the die and pins of the release it replaces, and each abstract equals that release's byte for byte (``make
order-views-check`` and ``make cover-views-check``), so the parent's floorplan, routing and supply stand. The
figures of this section come from run r24 where no other run is named.

* Function: a frame of short lines right after a well-formed frame is corrected from the complete grid of that
  frame. ``s_axis_tready`` can then stay low after a short line until the filter has written the cells of the
  next window, and before a line that completes a grid row until the filter has finished the frame before, at
  most 75 C + 49 cycles after that frame's last pixel (C grid columns, run r25). A well-formed frame never waits.
* Clock: the mean arrival of ``clk`` at the registers is 234.9 ps (1.3.3) and 230.7 ps (1.4.2) at SS in the
  sign-off, and 233.3, 172.5 and 138.4 ps (1.3.3) and 232.0, 171.4 and 137.4 ps (1.4.2) at SS, TT and FF in the project's own
  check, within 5 ps of the tree target, so the port budgets and the parent's balancing stand.
* Hold at the ports (1.3.3): every functional data port keeps at least release 1.1's hold slack at FF, outputs
  included (least margin +2.54 ps, ``m_axis_tdata[11]``).
* Timing models: ``views/1.3.3/`` and ``views/1.4.2/``, written from each release's own database. A parent is to
  be timed again with them; the port arcs of 1.3.3 against 1.3.1's are printed by ``make order-views-check``
  (``build/order/reports/arcs.txt``).
* Power: 69.1 mW (1.3.3) and 51.8 mW (1.4.2) at TT in the sign-off; static drop 1.60% and 1.44% on VDD.
* Scan: 16 chains of 651 or 652 flops (1.3.3) and 650 or 651 (1.4.2), the spare flops in one chain. Pattern
  sets are to be generated again for both.
* Spares: a later metal-only change of the primary macro takes release 1.3.3's base, with its 806 spares in 62
  clusters, and one of the derivative takes release 1.4.2's, with 780 in 60 clusters.
* Names: ``make cover-names`` compares the derivative's views with release 1.3.3's: 128 GDS structures are
  shared and identical, and no name is that of another object.

Views
-----

``make views`` builds the views from the final database into ``build/views/``. The LEF and the three Liberty
files are also committed in ``views/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``shale_blc.lef``
     - abstract: outline, signal pins, VDD and VSS pins on the M9 straps, every metal blocked
   * - ``shale_blc_ss.lib``, ``shale_blc_tt.lib``, ``shale_blc_ff.lib``
     - timing model in functional mode, with the clock tree delays in its arcs
   * - ``shale_blc_<mode>_<corner>.sdc``, six files for ``func`` and ``shift`` at ``ss``, ``tt`` and ``ff``
     - the port budgets for the parent (see `Constraints for the parent`_)
   * - ``shale_blc.gds``
     - layout, with the SRAMs as abstracts
   * - ``shale_blc.v``
     - final netlist, with the scan chains
   * - ``shale_blc_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics, one extraction under three names, as the kit's rules hold one corner

Placement
---------

The outline is 203.04 x 126.90 um (3,760 sites of 0.054 um by 470 rows of 0.27 um), with its origin at the
south-west corner. The abstract blocks M1 to M9 and the LVT implant layers over the whole outline, so the
parent places no cell and routes no wire over the block. Its only shapes inside the outline are the pins:
signal pins flush with the west, east and north edges, and the supply pins on M9. The outer 1.08 um of the
block hold its supply ring, on M8 along the north and south edges and on M9 along the west and east edges.

The block was laid out for R0, with the pixel input on the west edge, the output on the east edge, and the
ring, scan, clock and reset pins on the north edge. Pins and straps are given here for R0. In any other
orientation the straps move with the block, and the parent's M9 straps above and below it must follow them.

Pins
----

Signal pins are 24 nm wide on the M4 tracks of the west and east edges and on the M5 tracks of the north edge,
each 84 nm deep from the edge. The position is the pin centre along its edge, as y from the south edge on the
west and east sides and as x from the west edge on the north side. The LEF gives every pin's rectangle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - side, layer
     - position (um)
     - clock
   * - ``s_axis_tdata``
     - in
     - 30
     - west, M4
     - 48.012 to 52.524
     - ``clk``
   * - ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``
     - in
     - 1 each
     - west, M4
     - 53.964, 54.540, 54.636
     - ``clk``
   * - ``s_axis_tready``
     - out
     - 1
     - west, M4
     - 54.060
     - ``clk``
   * - ``m_axis_tdata``
     - out
     - 30
     - east, M4
     - 36.012 to 44.748
     - ``clk``
   * - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - out
     - 1 each
     - east, M4
     - 38.028, 38.412, 39.756
     - ``clk``
   * - ``m_axis_tready``
     - in
     - 1
     - east, M4
     - 37.740
     - ``clk``
   * - ``clk``
     - in
     - 1
     - north, M5
     - 90.156
     -
   * - ``rst_n``
     - in
     - 1
     - north, M5
     - 41.292
     - ``clk``
   * - ``ring_clk``
     - in
     - 1
     - north, M5
     - 46.956
     -
   * - ``ring_rst_n``
     - in
     - 1
     - north, M5
     - 45.132
     - ``ring_clk``
   * - ``ring_node_id``
     - in
     - 4
     - north, M5
     - 43.500 to 45.036
     - ``ring_clk``
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - north, M5
     - 43.116 (valid), 40.908 to 43.980 (data)
     - ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - north, M5
     - 46.764 (valid), 42.636 to 50.700 (data)
     - ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     - north, M5
     - 64.140
     - ``clk``
   * - ``scan_in``
     - in
     - 16
     - north, M5
     - 2.028 to 2.604 (bits 3 to 9), 199.308 to 200.940 (the others)
     - ``clk``
   * - ``scan_out``
     - out
     - 16
     - north, M5
     - 76.908 to 79.500
     - ``ring_clk``

The bits of a bus are not in order along the edge. The pin check of ``make views`` found every one of the 181
pin shapes of the database in the LEF: 34 on M4 on the west edge, 34 on M4 on the east edge, 59 on M5 on the
north edge and 54 supply shapes on M9.

Supply
------

The block has one supply, VDD at 0.7 V, and its ground VSS. Each net has 25 straps on M9, 1.6 um wide, running
the full height of the block from y = 0.08 to 126.82 um. The straps alternate every 4 um: VSS is centred at
x = 3.076 + 8k um and VDD at 7.076 + 8k um, for k = 0 to 24. The sides of the supply ring on M9 are pins
too (VDD at x = 0.08 to 0.48 and 202.56 to 202.96 um, VSS at 0.58 to 0.98 and 202.06 to 202.46 um), and the
IR figures reach them only through the block's own grid.

The parent must continue every strap across the north and the south edge, so that each strap is fed at both of
its ends. The static IR figures assume this feed. The feed points are listed under ``[power]`` in
``signoff/shale_blc.toml``, and the sign-off places a source on the 1.6 x 1.6 um square at each end of each
strap (y = 0.08 to 1.68 and 125.22 to 126.82 um), 50 for each net, so a parent strap must overlap that square.
With the workload's power (see `Power`_), the worst static drop at r07 was 10.1 mV on VDD (1.44%) and 8.4 mV on
VSS (1.20%), against a limit of 2.5%. Each net carries 87.7 mA.

The current of each strap end was read from the sign-off's IR folder (``build/signoff/shale_blc/ir/``). Its
``VDD.current.csv`` and ``VSS.current.csv`` give the current in every resistor of the extracted grid, and the
table gives, for each end square, the sum of the currents in the resistors that cross its boundary. The south
ends of the straps over the SRAMs carry the most, up to 9.87 mA (VDD at x = 23.076 um, over the window
memory).

=========  ===========  ===========  =========  ===========  ===========
VSS x um   south, mA    north, mA    VDD x um   south, mA    north, mA
=========  ===========  ===========  =========  ===========  ===========
    3.076         0.36         0.33      7.076         0.41         0.20
   11.076         4.92         0.37     15.076         7.08         0.28
   19.076         6.35         0.62     23.076         9.87         0.37
   27.076         5.24         0.43     31.076         0.78         0.33
   35.076         0.58         0.42     39.076         1.99         0.30
   43.076         3.69         0.40     47.076         4.28         0.27
   51.076         3.10         0.39     55.076         2.17         0.28
   59.076         3.44         0.40     63.076         4.23         0.29
   67.076         3.35         0.38     71.076         1.72         0.30
   75.076         0.42         0.39     79.076         0.39         0.36
   83.076         2.62         0.47     87.076         4.06         0.52
   91.076         4.38         0.57     95.076         2.98         0.71
   99.076         2.15         0.70    103.076         3.82         0.95
  107.076         3.90         0.94    111.076         3.29         1.27
  115.076         1.78         1.19    119.076         0.45         1.46
  123.076         0.68         1.28    127.076         2.73         1.55
  131.076         4.65         1.26    135.076         4.50         1.49
  139.076         3.10         1.17    143.076         2.45         1.38
  147.076         4.41         1.14    151.076         4.86         1.42
  155.076         3.44         1.27    159.076         0.53         1.49
  163.076         0.85         1.32    167.076         0.59         1.56
  171.076         0.93         1.35    175.076         0.69         1.55
  179.076         1.02         1.30    183.076         0.76         1.39
  187.076         1.10         1.13    191.076         0.73         1.12
  195.076         1.05         0.98    199.076         0.62         0.94
=========  ===========  ===========  =========  ===========  ===========

Clocks
------

``clk`` enters on the north edge and reaches 8,805 flop and latch clock pins and 9 SRAM clock pins through one
level of clock gating (see :doc:`specification`, Clock gating and clock tree). The insertion delay is the
arrival at those pins after the edge at the block's ``clk`` pin. The Liberty models carry it as their clock
tree path, for an ideal edge at the pin and without a driver. The sign-off measures the mean arrival at the
registers with a ``BUFx4`` driving the pin, midway between the early and late derates.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - model, earliest to latest sink (ps)
     - sign-off, mean at the registers (ps)
   * - ``clk``
     - SS
     - 185.5 to 235.2
     - 231.6
   * - ``clk``
     - TT
     - 140.1 to 175.2
     - 171.2
   * - ``clk``
     - FF
     - 114.8 to 140.9
     - 137.7
   * - ``ring_clk``
     - SS
     - 215.6 to 239.6
     - 231.0
   * - ``ring_clk``
     - TT
     - 159.2 to 175.1
     - 169.9
   * - ``ring_clk``
     - FF
     - 127.2 to 139.8
     - 135.2

The model's figures grow with the slew at the pin. At SS the earliest sink of ``clk`` moves from 185.5 ps at
an ideal edge to 194.4 ps at 40 ps and 200.3 ps at 80 ps, and the latest from 235.2 to 243.8 and 249.5 ps.
The project's own clock check gave an insertion of 252.2 ps to the latest sink and a skew of 35.9 ps at SS,
against limits of 350 and 80 ps.

The port budgets of the block are referred to the mean arrival of its clock at its registers, because the
port flops of the neighbours are balanced to the same target. The parent's tree must therefore bring each
neighbour's port flop to the arrival at the block's ``clk`` pin plus the block's insertion, about 231 ps at
SS. A neighbour's port flop that is late on that target by some amount takes that amount from the setup
budget of an input of the block and from the hold budget of an output, and an early one does the reverse.

``ring_clk`` is asynchronous to ``clk`` in functional mode and runs at 100 MHz. Its insertion is close to
that of ``clk``, and the ring's neighbours are balanced to it in the same way. Both copies take the same
``ring_clk``.

Resets
------

Both resets are active low and synchronous, and each passes two register stages at its port (see
:doc:`specification`, Clocks and resets). Each is timed as an input of its own clock at the port budget, so
the parent must release each one from a register on that clock, and both clocks must run while a reset is
asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - what it resets
     - what keeps running
   * - ``rst_n``
     - ``clk``
     - 4 cycles (3.8 ns)
     - pixel pipeline, output buffer, frame and grid state, filter and commit acknowledge, and loads the
       active configuration with its reset values
     - the ring and the staging copy
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 cycles (40 ns)
     - ring parser, ring output valid and refused bit, withdraws a commit request that ``clk`` has not
       acknowledged, and loads the staging copy with its reset values
     - the pixel path, with the active copy

At power-up both resets are asserted, and ``rst_n`` is held until ``ring_rst_n`` has been low for at least
4 ``ring_clk`` cycles, so that a commit request left by power-up is withdrawn before ``clk`` can load the
staging copy. Later, either reset can be applied alone. A ring reset in the middle of a packet drops the
packet, and a ``rst_n`` during a commit handshake loads the still pending request after the reset (see
:doc:`interface`, Requests that meet).

Two copies
----------

Each copy takes a node number on ``ring_node_id``, and executes the ring packets whose byte 0 carries it.
The pins are tied to a constant, a different one for each copy, and may change only while ``ring_rst_n`` is
asserted.

The two copies sit in series on the ring: ``ring_out_valid`` and ``ring_out_data`` of the first drive
``ring_in_valid`` and ``ring_in_data`` of the second, and the second drives the next node of the chip's ring.
Every node forwards every byte, valid or not, three ``ring_clk`` cycles after it arrives (see
:doc:`interface`, Register ring). The two copies therefore add six cycles, 60 ns, to the ring's round trip.
The order of the copies on the ring does not matter to the firmware, which addresses a copy by its node
number. Both copies can share ``ring_clk``, ``ring_rst_n`` and ``scan_en``. ``clk``, ``rst_n``, the pixel
ports and the scan chains belong to each copy.

Scan
----

Every flop of the block is on one of 16 scan chains, which run from ``scan_in[i]`` to ``scan_out[i]``. The
SRAMs are not on the chains. ``scan_en`` selects shift and is also the test enable of every clock gate, so
every gate is open while it is high. It must be 0 in functional mode.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - lockup latches each
     - first flop clocked by
     - last flop clocked by
   * - 0 to 7
     - 647
     - 1
     - ``clk``
     - ``ring_clk``
   * - 8 to 15
     - 646
     - 1
     - ``clk``
     - ``ring_clk``

Each chain passes once from ``clk`` flops to ``ring_clk`` flops, through a lockup latch that is transparent
while ``clk`` is low. The chain lengths are those that the scan check traced in the final netlist of r07, and
the first and last flops were taken from a timing session on the same layout.

Shift runs at 100 MHz, with ``clk`` and ``ring_clk`` both driven from the tester at 10 ns and in phase, since
the shift constraints time them as one. A chain of 647 flops takes 6.47 us to load. The scan check shifted
1,358 cycles through all 16 chains of the final netlist in simulation with no wrong bit. At r07 the shift mode
had 4,745 ps of setup slack at SS and 7.4 ps of hold slack at FF.

Port budgets
------------

The budgets are in ps, referred to the mean clock arrival at the block's registers (see `Clocks`_). An input
budget is the time that the neighbour may take from its clock edge to the block's pin, and an output budget
is the time that the neighbour needs from the pin, its setup included. A minimum of 0 means that the data at
the pin may change at the clock edge and not before.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional, max / min
     - shift, max / min
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``m_axis_tready``, ``rst_n``
     - ``clk``
     - input 380 / 0
     - input 4000 / 0
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``, ``s_axis_tready``
     - ``clk``
     - output 420 / 0
     - output 4000 / 0
   * - ``ring_rst_n``, ``ring_node_id``, ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - input 4000 / 0
     - input 4000 / 0
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - output 4000 / 0
     - output 4000 / 0
   * - ``scan_en``, ``scan_in``
     - ``clk``
     - input 380 / 0, with ``scan_en`` at 0
     - input 4000 / 0
   * - ``scan_out``
     - ``ring_clk``
     - output 4000 / 0
     - output 4000 / 0

The block was closed with a ``BUFx4_ASAP7_75t_L`` driving every input and 5 fF on every output, with 28 ps
of setup and 8 ps of hold uncertainty on both clocks and derates of 0.95 early and 1.05 late (0.90 and 1.10
on the SRAMs). In functional mode every path between ``clk`` and ``ring_clk`` is bounded to 941 ps and has no
hold check. At r07 the block met its constraints with 43.2 ps of setup slack at SS and 7.4 ps of hold slack
at FF.

The block has not been timed flat inside a parent. Its hold slack at FF inside the block is small: 7.4 ps in
releases 1.0 and 1.1 and 6.8 ps in release 1.2, by the sign-off. A parent that times the block flat, with the
block's parasitics read under the parent's corners, clocks and derates, times the same paths with other
inputs, so those paths may read a few picoseconds worse there than in the block's own sign-off. This is a
weakness found by reasoning, not a measured figure: a parent that times flat should compare the block's
hold paths at FF with the block's sign-off before it repairs any of them.

Constraints for the parent
--------------------------

Each file ``build/views/shale_blc_<mode>_<corner>.sdc`` holds the budgets of one mode at one corner, for a
parent that holds the block by its LEF and its Liberty model of the same corner. It is written for an empty
parent whose ports carry the names of the block's pins. It defines ``clk`` and ``ring_clk`` on those ports
and, beside each, a virtual clock of the same period, ``clk_io`` and ``ring_clk_io``. Every port budget
refers to a virtual clock, whose early and late latency are the earliest and the latest sink of the model at
that corner, as in the table of `Clocks`_. The exceptions between ``clk`` and ``ring_clk`` name the virtual
clocks too. The design-wide derates are kept, because the model has none of its own.

To time a copy against its budgets, the parent reads the model and the file of the same corner:

.. code-block:: tcl

    read_liberty build/views/shale_blc_ss.lib
    read_verilog parent.v
    link_design parent
    read_sdc build/views/shale_blc_func_ss.sdc
    set_propagated_clock [all_clocks]

Propagation leaves the virtual clocks at their latency. In a chip whose tree reaches the block's ``clk`` pin
at a latency of its own, that latency is added to both values of ``clk_io`` (and likewise for
``ring_clk_io``) with ``set_clock_latency -min`` and ``-max`` after the file is read, because the neighbours'
flops are balanced to the block's pin arrival plus its insertion. In a parent with the neighbours in place,
the paths between them and the block are timed directly, and the files serve only as the budgets that each
neighbour must meet on its side.

``make views-check`` times each port group of the block flat with its own constraints at SS and FF, and the
same group in the empty parent with the LEF, the model and the file of that corner, and fails when the two
differ by more than 30 ps. At r07 the parent saw the ring inputs up to 11.7 ps better than the block, and
every other group at most 0.1 ps better and up to 21.6 ps worse. The differences and their causes are given
in the run record *Views: hand-off views of the block*.

Shift-mode timing
-----------------

``make views-shift`` writes a timing model in shift mode at SS and FF, ``build/views/shale_blc_shift_ss.lib``
and ``shale_blc_shift_ff.lib`` (libraries ``shale_blc_shift_ss`` and ``shale_blc_shift_ff``, cell
``shale_blc``). The models were built from the 1.0 database ``build/final.odb``, one corner to a session, from
``constraints/shift.sdc`` without its ``set_driving_cell`` line and with propagated clocks, as the functional
models are. Two builds gave byte-identical files. ``scan_en`` is held at 1, so it has no arcs.

The shift models have the same pins and arcs as the functional models of the same corner, and their values
differ by at most 0.01 ps at SS and 0.18 ps at FF. A model's arcs do not depend on the clock periods, and the
kit's scan flops keep a setup and hold arc on D without a condition, so the data inputs keep their arcs with
``scan_en`` at 1. The insertion of each clock is that of the functional model (see `Clocks`_), so the parent's
shift files, which take their latency from the functional model, fit the shift model as they are.

The model's scan arcs, at an ideal clock edge and input slew and the smallest load of its tables:

.. list-table::
   :header-rows: 1

   * - arc
     - SS (ps)
     - FF (ps)
   * - ``scan_in`` setup to ``clk``
     - -84.8 to 55.6
     - -57.3 to 1.9
   * - ``scan_in`` hold to ``clk``
     - 23.3 to 151.0
     - 40.4 to 100.0
   * - ``ring_clk`` to ``scan_out``
     - 321.3 to 455.6
     - 183.0 to 247.6

``make views-shift-check`` compares the port slack in shift mode as ``make views-check`` does in functional
mode: the block flat with its SPEF and ``constraints/shift.sdc``, and the empty parent with the LEF, the shift
model and ``build/views/shale_blc_shift_<corner>.sdc``, at SS and FF, with the same limit of 30 ps. Every group
passed. The hold slacks and their changes are those of the functional check, because both modes put the minimum
of every port budget at 0 ps and time the same hold paths. The setup slacks of the ``clk`` ports move by the
period and budgets of shift mode, those of the ring ports not at all, and every change between block and parent
is again that of the functional check, from -14.3 ps (``m_axis`` outputs at SS) to +11.7 ps (ring inputs at
SS). The scan ports:

==========  ======  ============  =============  ======  ===========  ============  ======
group       corner  setup, block  setup, parent  change  hold, block  hold, parent  change
==========  ======  ============  =============  ======  ===========  ============  ======
scan in     SS            5684.3         5681.2    -3.1         30.5          26.5    -4.0
scan out    SS            5675.3         5667.4    -7.9         97.3          89.1    -8.2
scan in     FF            5829.3         5829.1    -0.2         10.1           6.8    -3.3
scan out    FF            5825.8         5821.7    -4.1         50.2          42.0    -8.2
==========  ======  ============  =============  ======  ===========  ============  ======

``views-shift-check-case`` runs the parent at SS with the latency lines removed from the shift file, and the
comparison refused it on every group in setup and in hold, 18 slacks (``scan in`` setup +232.1 ps, hold
-189.5 ps). The block side keeps ``scan_en`` at 1, as ``constraints/shift.sdc`` sets it. Its worst shift slack
at SS is then 4,744.9 ps for setup and 25.3 ps for hold, against 4,744.6 and 25.3 ps with ``scan_en`` left free
as the flow's shift repair times it.

Parent routing trial
--------------------

``make parent-route`` routes an empty parent with both copies from the abstract, here the one built from the
1.0 database ``build/final.odb``. The copies ``u_blc_primary`` and ``u_blc_cover`` are placed in R0 side by
side on a die of 475.20 x 181.44 um, with channels of 21.6 to 28.6 um between them and to the die edge. Each
of the 254 signal pins of the two copies is tied to a port on the die edge on the same side as the pin: 68 on
the west edge and 68 on the east edge on M4, and 118 on the north edge on M5. Signals are routed on M2 to M7,
and the supply pins are not routed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - nets routed and joined to both ends
     - 254 of 254
   * - pins and ports without an access point
     - 0 of 508
   * - violations after detailed routing and in the DRC check
     - 0 and 0
   * - wire length
     - 28,155 um, 984 vias, longest net 361.9 um (``cover_s_axis_tready``)
   * - run time
     - 0.7 s

Every pin of the abstract was reached from outside the outline on its own layer. The 68 nets that pass the other
copy run through the south channel and use 2.8 um of its width. The run fails on any violation, unrouted or open
net, or pin without an access point, and it refused a copy of the abstract with the pin of ``s_axis_tvalid``
moved 2 um into the block. The parent's supply, the timing of its wires, antennas and other arrangements were
not checked. The setup, the log and the checks are given in the run record *Parent routing trial: both copies
routed from the abstract*.

Power
-----

The sign-off computes the power at TT from the activity of the bench's ``workload`` run, on the routed and
extracted layout. The project's power check takes three bench runs at full load, half load and idle and
computes the standard-cell power of each.

.. list-table::
   :header-rows: 1

   * - figure
     - value at r07
     - source
   * - total at full load
     - 61.4 mW
     - sign-off
   * - standard cells at full load
     - 18.6 mW (clock 3.9, sequential 8.5, combinational 6.2)
     - sign-off
   * - SRAMs at full load
     - 42.8 mW
     - sign-off
   * - leakage, included above
     - 1.1 mW
     - sign-off
   * - standard cells at full load
     - 18.96 mW
     - power check
   * - standard cells at half load
     - 10.20 mW (53.8% of full, limit 60%)
     - power check
   * - standard cells idle
     - 1.13 mW (6.0% of full, limit 15%)
     - power check
   * - SRAMs in each of the three runs
     - 26.8 mW
     - power check

The power check takes its activity from a simulation of the final netlist and the sign-off from one of its own,
so their standard-cell figures differ by 2%. The SRAMs' figure in the power check changes by less than 0.1%
from full load to idle. Of the SRAM power in the sign-off, 26.8 mW come from the SRAMs' Liberty views (5.85 mW
for the window memory, 3.01 mW for the row accumulator and 2.99 mW for each of the six grid SRAMs), and 16.0 mW
are the 2 mW for each SRAM that the sign-off configuration adds (``[power] macro_mw`` in
``signoff/shale_blc.limits.toml``). The IR figures of `Supply`_ rest on the same total. The two copies together
draw twice these figures when both pipes run.

Estimates and open items
------------------------

The SRAMs have a typical view only. Their timing is taken from it at every corner, with twice the design's
derate, and their power from it at TT with 2 mW added for each. Every path that starts or ends at an SRAM,
the SRAM power, the IR drop and the strap currents are therefore estimates.

Not run or not checked at r07, nor for release 1.1:

* timing of the SRAMs at other than their typical view, and an IR analysis with switching (the drop is
  static)
* the DRC of the die's other 218 windows (the deck ran on 55 of 273)
* a parent check at TT
* timing of the block flat inside a parent (see `Port budgets`_ on its hold slack at FF)
* a parent with a real clock tree, supply straps and real neighbours (the routing trial has signal pins only)
* scan capture timing, which no constraint covers (only shift is timed)
