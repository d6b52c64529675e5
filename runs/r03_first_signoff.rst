r03: clock tree, routing and the first whole sign-off
=====================================================

The placed design of r02 was given its clock tree, routed and streamed to GDS, and the whole sign-off run was
made on it (commit 6a75bb1, ``make signoff``). The first run read a layout routed on M1 to M7 and failed on
IR drop, on two DRC rules and on the missing record. One DRC rule (V0.M1.AUX.3, one marker) came from router
wire on M1 beside a cell contact, so signals were then routed on M2 to M7 and the run was repeated. Each run
took about 35 minutes at eight threads.

Clock tree
----------

The tree is rooted at ``clk`` on the north edge. The SRAM clock pins are taken off before the tree is built and
hung on the register tree afterwards, so the SRAMs are not clocked early by a macro tree of their own. The
project's own check (``make check-clock``) read the final layout at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - value
   * - insertion delay, over 8,805 flop and latch pins and 9 SRAM clock pins
     - 350 ps
     - 232.9 ps
   * - skew, same sinks
     - 80 ps
     - 31.5 ps
   * - earliest sink
     -
     - 201.4 ps at ``u_window.u_mem/rclk``

Hold repair added 7,476 buffers at the clock-tree stage and 1,141 after routing, mostly on the scan paths in
shift mode and on the SRAM inputs, and took the placed cells from about 50,400 to 61,111.

Sign-off
--------

Timing passed in both modes at every corner (slack in ps, second run):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +55.8
     - +34.8
   * - func
     - TT
     - +257.5
     - +21.5
   * - func
     - FF
     - +339.4
     - +10.2
   * - shift
     - SS
     - +4,750
     - +34.5
   * - shift
     - FF
     - +4,839
     - +9.0

The report lines of the three failing checks::

    FAIL  drc          3 of 4
           fail rule/M7.W.2 2656 of 'Max. horizontal width of M7 : 640nm' at (83.08, 97.74) ...
    FAIL  ir           0 of 2
           fail drop/VDD 3.4079 % (at most 2.5), 23.9 mV at u_window.u_mem (23.62, 15.024)
           fail drop/VSS 8.7359 % (at most 2.5), 61.2 mV at u_window.u_mem (23.62, 15.024)
    ERROR  record       0 of 1

The M7 markers all lie on the lines of the M9 straps: the grid's via stacks from M2 to M9 leave M7 pads as wide as
the 1.6 um straps, against 0.64 um allowed. The drop is centred on the window register file, which draws 7.8 mW
and reaches the VSS straps only where they graze its edges. More than 20 um from it no cell reads over 1.9%, and no
other SRAM over 10.6 mV. Both are grid faults, and the next run (r04) takes them on. The record is written once the
layout passes.

Every other check passed: bench and gate simulation, coverage, mutants (28 of 30, 18 of 20), equivalence and the
RTL comparison, structure, crossings, placement, grid, routing, power (61.9 mW, 42.8 mW of it in the SRAMs, an
estimate from their typical views), LVS against the cells' pins, slack, clocks, electrical and the constraint
checks. The report excerpt is in ``runs/signoff_first.txt``.
