r02: trial placement
====================

The synthesized netlist of r01 was floorplanned, given its power grid, swapped to scan flops, placed, stitched
into 16 chains and repaired at placement (commit 4cb10be, ``make dplace``). Clocks are ideal at this stage.

The outline follows from the synthesis. The standard cells take 8,257 um2 with every flop counted as its scan
twin, and the SRAMs 4,799 um2, so a core at 52% is 200.88 x 124.74 um and the die 203.04 x 126.90 um, an
aspect of 1.600. Utilization was 52.1% at the floorplan and 53.5% after repair.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
   * - global placement
     - +24.7
     - 0
   * - repair and detailed placement
     - +62.1
     - 0

The closest endpoint is a tap-weight product register of the upsampler, a chain of eleven full adders arriving
at 828 ps::

    Startpoint: u_upsample.u_tap_weight.factor_spatial[253]$_DFF_P_
    Endpoint: u_upsample.u_tap_weight.split_upper[255]$_DFF_P_
     1    0.7   13.0   47.1  828.0 v _091723_/Y (XNOR2x2_ASAP7_75t_L)
                                   828.0   data arrival time

The luma stage (+63 ps), the filter's tap index (+63.5 ps) and the R, G, B scaling (+67 ps) follow. No stage
needs to be cut at placement, and the latency stays at 18 cycles. The margin of about 60 ps is what the clock
tree and its skew have to fit in.

The placed, stitched netlist was proved equal to the RTL in functional mode, and the floorplan check passed.
The early sign-off run held the constraints of both modes to the limits (``sdc``, ``constrained`` and
``exceptions``). Not run at this stage: the clock tree, routing, hold timing, IR drop and the decks.
