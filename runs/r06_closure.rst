r06: hold cells, clock wire rule and the routed ECO stage
=========================================================

The layout of r05 had 63,339 cells (fill aside) against 48,380 synthesized. The breakdown by origin
(``make reports``, ``flow/cell_breakdown.py`` on the final netlist) showed hold cells as the largest addition:

.. list-table::
   :header-rows: 1

   * - cells of r05
     - count
   * - synthesized, kept (some resized)
     - 47,824
   * - tap and end cells
     - 3,500
   * - hold cells
     - 8,253
   * - of these on scan paths (scan input pins and lockup latches)
     - 4,280
   * - on functional paths
     - 2,857
   * - with loads of both kinds
     - 815
   * - at SRAM inputs
     - 301
   * - setup and slew repair
     - 2,343
   * - clock tree, scan enable tree, port buffers, lockup latches, scan output buffers, tie cells
     - 750, 400, 124, 16, 13, 108

Three causes were found, each in the logs or in the paths of the routed layout, and each was fixed where it
arose. The runs of this record started from the placed or the globally placed database of r05, one change at a
time, and went through the clock tree, routing and the new ECO stage (commits 601c223 and df1e77b hold the
result).

* **Padding by the hold repair.** The tree stage repaired hold to a margin of 15 ps and the routed repair to 10 ps,
  and each of the four repair calls also padded every end that met hold narrowly, whatever the margin (the
  tool's note is quoted in ``tools/README.rst``). The ECO stage alone then added 2,055 hold cells with a margin
  of 6 ps. The hold margin is now 6 ps in every repair, carried as extra clock uncertainty (14 ps in place of the
  SDC's 8 ps) while the repair runs, with the tool's own padding turned off.
* **Plain buffers as delay cells.** The kit's delay cells ``HB1xp67`` to ``HB4xp67`` fall under the ``*xp*``
  pattern of the barred cells, so hold repair chained ``BUFx2`` cells. They are now free for the repair, and
  nearly every hold fix is one cell.
* **Scan chains across branches of the tree.** The chains were stitched in a serpentine by location, which
  interleaves the flops of neighbouring clock gates. A scan path from one gate's branch to another's sees their
  skew and the 5% derate on the unshared part of the tree, and the ``QN`` to ``SI`` path (about 30 ps at FF)
  is too short for it. The flops of one clock gate now follow one another in a chain, and the branches follow
  one another in the order of their centres. In shift mode, paths from ``ring_clk`` to ``clk`` are now left out
  of hold, as in functional mode: no chain passes that way, and the functional paths between the two are the
  commit synchronizer and the held staging bus.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold cells
     - scan paths
     - cells (fill aside)
     - setup after ECO (ps)
     - hold after ECO (ps)
   * - r05
     - margins 15 ps (tree) and 10 ps (routed repair), both padded
     - 8,253
     - 4,280
     - 63,339
     - +16.2
     - +12.8
   * - r06a
     - margin 6 ps in every repair, padded
     - 6,027
     - 2,506
     - 61,114
     - +24.9
     - +8.9
   * - r06b
     - margin 6 ps as uncertainty, no padding
     - 7,300
     - 3,321
     - 62,386
     - +15.6
     - +9.0
   * - r06c
     - and delay cells free
     - 5,052
     - 2,540
     - 60,089
     - +15.0
     - +7.8
   * - r06g
     - and chains stitched by clock gate
     - 3,071
     - 125
     - 58,066
     - +22.8
     - +9.8
   * - r06h
     - and shift hold left out from ``ring_clk`` to ``clk``
     - 934
     - 24
     - 55,929
     - +25.5
     - +7.9

Slack in this table is the flow's own, at SS and FF on its extraction. Runs r06g and r06h were repeated in a
second build folder and gave the same final DEF, byte for byte.

Clock wire rule
---------------

The tree had been built without a non-default rule (``-apply_ndr none``). The root and trunk levels were tried with
the tree builder's rule, double spacing on every layer, on the same placement (runs r06d and r06e against r06c):

.. list-table::
   :header-rows: 1

   * - rule
     - insertion (ps)
     - skew (ps)
     - worst clock slew at a sink (ps)
     - overflow after global route
     - router violations after the ECO
   * - none (r06c)
     - 233.4
     - 19.9
     - 84.4
     - 3 tracks
     - 0
   * - root and trunk levels, ``half`` (r06d)
     - 230.1
     - 20.0
     - 84.4
     - 1 track
     - 1 (V5 cut spacing beside a ruled clock net)
   * - root nets only, ``root_only`` (r06e)
     - 224.9
     - 19.8
     - 84.4
     - 2 tracks
     - 0

Insertion delay and skew are from ``make check-clock`` at SS. The worst clock slew is at the window memory's clock
pin in all three, where an SRAM's pin load meets its ``BUFx6f``. No repair stopped on a ruled net (the log of
the tree stage holds no error). The root nets (seven nets: the two clock ports, the first level of each tree
and ``ring_clk``'s delay chain) are the longest clock wires, and double spacing takes most of their coupling
away, which the sign-off does not time but which moves every edge of the block; the rule cost nothing
measured here and took 8.5 ps of insertion off. The trunk levels gave no further gain and left one router
violation, so they stay without a rule.

Setup margin
------------

The worst setup paths at SS of r05 end in the row accumulator's write data and the upsampler's sum and
tap-weight registers (``make reports`` on the r05 database):

.. code-block:: text

   slack depth  cells  wires launch capture  crpr  start -> end
    16.2    21  819.3    5.8  238.9   203.2  13.8  u_downsample.cell_part[0]$_DFF_P_/QN -> u_downsample.u_row_acc.u_mem/wd_in[14]
    24.9    22  844.6    4.7  240.7   205.4  14.1  u_upsample.u_sum.part_low[164]$_DFF_P_/QN -> u_upsample.u_sum.row_product[59]$_DFF_P_/D
    26.9    20  832.9    3.7  241.4   200.3  14.1  u_upsample.u_tap_weight.index_spatial_y[1]$_DFF_P_/QN -> u_upsample.u_tap_weight.factor_spatial[63]$_DFF_P_/D

The clean run (r07) lists its own five for each mode and check. The paths are
20 to 22 cells deep, the pin-to-pin wire delay is under 6 ps, and the capture clock arrives 35 to 40 ps before
the launch clock at the late and early derates, of which the common part of the tree gives 14 ps back. The
placement therefore does not hold the margin: the logic depth and the derate on the clock do. The repair
stops once it reaches its setup margin (10 ps at the tree, 5 ps at the ECO), so the slack of a run lies a little
above that wherever placement puts the stages. A run with margins of 25 and 20 ps (r06f, from r06e) reached
+21.7 ps for 1,000 more repair cells, and was not kept. No constraint was changed.

ECO stage
---------

Timing repair on the routed layout is a stage of its own (``make eco``, ``flow/eco.tcl``) in OpenROAD's commands:
repair on the extracted wires, incremental global routing, the wires of every net whose cells or pins moved
destroyed, detailed routing and fill. It prints setup and hold before and after for each mode. In r06h:

.. code-block:: text

   eco: func before setup 25.5 ps, tns 0.0 ps, hold -1.9 ps
   eco: shift before setup 4756.6 ps, tns 0.0 ps, hold 0.4 ps
   eco: 12 cells added, 20 nets routed again
   eco: func after setup 25.5 ps, tns 0.0 ps, hold 7.9 ps
   eco: shift after setup 4756.6 ps, tns 0.0 ps, hold 7.9 ps

The routed layout of r06h had no router violation. Not run on these layouts: the sign-off command, which the clean
run r07 ran on the committed flow.
