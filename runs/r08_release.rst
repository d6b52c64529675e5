r08 and r09: SIGNOFF PASS from one make signoff in a clean clone
================================================================

The repository was cloned afresh at commit 7b4c790, ``build/`` was linked to an empty folder under
``/var/cache``, and ``make signoff`` was started as one command, with the layout tool at eight threads and the
sign-off at ``-j 8``. It synthesized the RTL, built every layout stage, the GDS and the views, ran the sign-off and
then the project's own checks and reports, all in that call. The sign-off took 35 minutes.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        36 of 36 items passed, 349 s
   PASS  ir           2 of 2 items passed, 1923 s
   PASS  gatesim      24 of 24 items passed, 1999 s
   PASS  mutants      2 of 2 items passed, 2079 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS shale_blc: 30 passed; not applicable: frozen, antenna, levels, faults

The full list is in ``runs/signoff_final.txt``. Run r09 repeated the same command in another clean clone, at
commit 9d0fd91, which adds the parent constraints per corner, the stricter views check, the windows in the power
report and documents. Its final DEF was again identical, and its sign-off gave the same verdict, 30 passed. The final DEF is identical, byte for byte, to that of r07 (commit
bf87f98), whose sign-off failed only on the committed Liberty models, which were then refreshed. Commit 7b4c790
differs from bf87f98 in the testbench, the documents, the committed views and ``runs/signoff.csv``, none of
which the layout reads. The figures recorded from r07 (``--record``) agreed with this run within the
sign-off's 2%.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
     - r05 setup
     - r05 hold
   * - func
     - SS
     - +43.2
     - +24.5
     - +21.8
     - +31.2
   * - func
     - TT
     - +245.4
     - +13.0
     - +238.9
     - +21.3
   * - func
     - FF
     - +341.9
     - +7.4
     - +330.9
     - +10.0
   * - shift
     - SS
     - +4,745
     - +24.5
     - +4,768
     - +31.2
   * - shift
     - TT
     - +4,803
     - +13.0
     - +4,820
     - +19.5
   * - shift
     - FF
     - +4,836
     - +7.4
     - +4,849
     - +9.6

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r05
   * - placed logic cells (sign-off's count)
     - 52,775
     - 59,839
   * - hold cells
     - 559
     - 8,253
   * - cell area
     - 8,761 um2
     - 9,316 um2
   * - clock latency and skew (sign-off)
     - 231.6 ps, 30.5 ps
     - 233 ps, 18 ps
   * - clock slew at a register
     - 29.0 ps
     - 30 ps
   * - power on the workload, TT
     - 61.4 mW
     - 61.8 mW
   * - IR drop, VDD and VSS
     - 1.44%, 1.20%
     - 1.44%, 1.17%
   * - wire length
     - 398,265 um
     - 392,134 um
   * - router violations, DRC markers judged, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 18 of 20
   * - bench time of the twelve runs (sign-off's figure)
     - 35.6 s
     - 33.5 s in r07, before the pin checks

The cell breakdown and the worst paths of each mode and check are those of r07 (``runs/r07_clean_run.rst``),
since the layout is the same. The clock skew by the sign-off's measure rose from 18 to 30.5 ps with the new scan
order and hold repair, well inside the port skew bars that the sign-off applies (7.5 ps of 47 ps at the ports).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - result
   * - clock insertion delay at SS, 8,805 flop and latch pins and 9 SRAM clock pins
     - 350 ps
     - 252.2 ps
   * - clock skew at SS, same sinks
     - 80 ps
     - 35.9 ps (earliest a lockup latch at 216.3 ps)
   * - gated flops
     - at least 92%
     - 98.9% (10,227 of 10,344)
   * - SLVT share
     - at most 28%
     - 0% of 52,775 cells
   * - scan shift through 16 chains
     - within one flop
     - 646 to 647 flops, no wrong bit
   * - four-state reset, RTL and final netlist
     - no unknown control output
     - none
   * - outline, pins, SRAM places, layers, chains
     - specification, Floorplan
     - pass
   * - half-load power, routed, extracted, TT
     - at most 60% of full
     - 53.8% (10.20 of 18.96 mW)
   * - idle power, same
     - at most 15% of full
     - 6.0% (1.13 mW)

Not covered: the DRC of the die's other 218 windows (the deck samples 55), the spacing of the clock root nets
against their own rule (the sign-off holds them to the LEF's spacing; the router placed them under the rule and
reported no violation), timing of the SRAMs at other than their typical view, and crosstalk.
