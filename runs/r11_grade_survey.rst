r11: release 1.1 at 820 ps, the failing paths by unit and the SLVT budget
=========================================================================

The first step of the speed grade (:doc:`../doc/specification`, Speed grade at 1.22 GHz) times the routed
database of release 1.1 at the grade's period and counts what fails, before anything is built for the grade.
``make grade-survey`` reads ``build/eco1/tree/build/final.odb`` with its extracted parasitics, in place of the
functional constraints the grade's own (``clk`` at 820 ps, the clock-domain bounds at 820 ps, every other
figure unchanged), and runs ``flow/grade_survey.tcl`` and ``flow/grade_survey.py``. The layout is run r10's,
rebuilt byte for byte; the scripts are those of the commit that adds this record.

Timing at 820 ps
----------------

At SS with 5% OCV and 28 ps of setup uncertainty the layout tool's timer finds a worst setup slack of
-114.2 ps and a total of -20,030 ps, on 611 endpoints. Hold and shift mode do not change with the period. The
worst path of each failing endpoint was taken and its endpoint's unit read from the register's name.

.. list-table::
   :header-rows: 1

   * - unit (endpoint)
     - failing endpoints
     - worst slack (ps)
     - cells on the paths
     - path depth (cells)
     - estimate of swaps
   * - luma
     - 7
     - -114.2
     - 26
     - 15 to 19
     - 21
   * - downsampler into the row accumulator
     - 16
     - -83.1
     - 97
     - 14 to 19
     - 35
   * - filter
     - 47
     - -63.0
     - 245
     - 16 to 23
     - 83
   * - tap weight
     - 167
     - -66.9
     - 1,351
     - 12 to 22
     - 457
   * - sum
     - 225
     - -72.3
     - 1,300
     - 12 to 25
     - 400
   * - scaling (scale, divide, cell gain)
     - 136
     - -67.8
     - 685
     - 13 to 25
     - 249
   * - rest of the upsampler
     - 12
     - -53.2
     - 89
     - 17 to 21
     - 16
   * - other (pixel input)
     - 1
     - -32.1
     - 16
     - 16
     - 4
   * - all
     - 611
     - -114.2
     - 3,809
     -
     - 1,265

The estimate swaps each path's slowest cells first and counts 16% of a swapped cell's delay as saved (the low
end of the 16 to 19% that SLVT gains at SS), until the path meets; a cell that several paths share counts once.
No path is out of reach of a swap of all its cells. 3,809 cells lie on failing paths, 7.2% of the 52,791 in
the layout, far fewer than the 28,144 of the tap-weight and sum cones that the design review's arithmetic
(G-1) takes as failing: at 941 ps those cones sit within 52 ps of the period, but at 820 ps only their
deepest paths miss.

The swap itself
---------------

The same run then swaps cells on the same database with ``flow/vt_swap.tcl`` and no other change, in rounds:
each round takes the worst path into every endpoint under zero slack, swaps its slowest cells while its
unit's budget lasts, and times again. After ten rounds:

.. list-table::
   :header-rows: 1

   * - unit
     - SLVT cells swapped
     - budget
   * - luma
     - 34
     - 200
   * - downsampler
     - 23
     - 400
   * - filter
     - 102
     - 800
   * - tap weight
     - 804
     - 3,500
   * - sum
     - 617
     - 3,500
   * - scaling
     - 498
     - 2,000
   * - rest of the upsampler
     - 18
     - 300
   * - other
     - 4
     - 300
   * - all
     - 2,100 (4.0% of the layout's cells)
     - 11,000

Worst slack went from -114.2 to -2.9 ps, with one endpoint left. No path stopped at a budget. This trial
is not a layout of the grade (the swapped database is not written); it sets the budgets.

The budget
----------

The budget of each unit (``grade/slvt_budget.txt``) was set from the estimate, before the trial: eight to
eleven times the estimate of each of the six named units, rounded, and 300 cells each for the rest of the
upsampler and for the other units. It sums to 11,000 cells, 20.8% of the 52,791 cells of the release 1.1
layout, under the cap of 28% (14,781 cells); the rest of the cap is kept for the growth of the cell count in
the grade's own layout. The trial then took at most a quarter of any unit's budget (scaling: 498 of 2,000).
Every unit's need fits its budget, so no unit is re-pipelined: the latency stays at 18 cycles and the output
buffers at 21 entries.
