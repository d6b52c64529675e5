r05: whole sign-off of the final layout
=======================================

The layout of r04 was rebuilt from detailed placement after ``buffer_ports`` was added to the placement stage,
because the re-placement of r04 had left ``s_axis_tvalid`` driving logic with no buffer (``electrical``,
``port_buffers``). The routed database had no router violation. The whole sign-off run, with ``--record``, gave
SIGNOFF PASS (commit f14a33c; excerpt in ``runs/signoff_final.txt``, figures in ``runs/signoff.csv``). It took
about 29 minutes at ten threads.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +21.8
     - +31.2
   * - func
     - TT
     - +238.9
     - +21.3
   * - func
     - FF
     - +330.9
     - +10.0
   * - shift
     - SS
     - +4,768
     - +31.2
   * - shift
     - FF
     - +4,849
     - +9.6

The setup slack at SS fell from +55.8 ps in r03 to +21.8 ps. The port buffers and the wider side halo of the SRAMs
moved the placement, and the closest paths are again in the upsampler's tap-weight and sum stages.

The project's own checks on the same layout (``make signoff`` runs them after the command):

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - result
   * - clock insertion delay at SS, 8,805 flop and latch pins and 9 SRAM clock pins
     - 350 ps
     - 231.1 ps
   * - clock skew at SS, same sinks
     - 80 ps
     - 20.0 ps
   * - gated flops
     - at least 92%
     - 98.9% (10,227 of 10,344)
   * - SLVT share
     - at most 28%
     - 0% of 59,839 cells
   * - scan shift through 16 chains
     - within one flop
     - 646 to 647 flops, no wrong bit
   * - four-state reset, RTL and final netlist
     - no unknown control output
     - none
   * - half-load power, routed, extracted, TT
     - at most 60% of full
     - 53.5% (10.37 of 19.39 mW)
   * - idle power, same
     - at most 15% of full
     - 5.3% (1.02 mW)

Static drop was 1.44% on VDD and 1.17% on VSS, with each SRAM counted at 2 mW. SRAM figures rest on typical-only
views and are estimates. Not covered by this run: a DRC of the die's other 218 windows (the deck samples 55),
timing of the SRAMs at other than their typical view, and `make signoff` from a clean checkout as one command
(the stages were run one by one in the build folder).
