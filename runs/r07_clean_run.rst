r07: make signoff from a clean clone
=====================================

The repository was cloned afresh at commit bf87f98, with ``build/`` linked to an empty folder, and
``make signoff SIGNOFF_ARGS=--record`` was run as one command with the layout tool at eight threads and the
sign-off at ``-j 8``. Synthesis, every layout stage, the views, the sign-off and the project's own checks ran in
that one call.

The sign-off passed 28 checks and failed one:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 0 s
           fail views/shale_blc_ff.lib: 1 entries differ from build/views/shale_blc_ff.lib: (its groups)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL shale_blc (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The committed Liberty models were those of the r05 layout, written before the flow changes of r06. The models and
the figures of this run were committed (e301877), and the clean run was repeated on that commit (r08).

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +43.2
     - +24.5
   * - func
     - TT
     - +245.4
     - +13.0
   * - func
     - FF
     - +341.9
     - +7.4
   * - shift
     - SS
     - +4,745
     - +24.5
   * - shift
     - FF
     - +4,836
     - +7.4

Against r05, setup at SS gained 21.4 ps and hold at FF lost 2.6 ps, which the hold margin of 6 ps in the
repair allows for. The closest setup path is still the row accumulator's write data from the downsampler's
``cell_part`` register, 20 cells deep. Static drop was 1.44% on VDD (at the window memory) and 1.20% on VSS.
Clock latency at SS was 231.6 ps and skew 30.5 ps by the sign-off's own measure, and clock slew 29.0 ps at a
register. The routed layout had no router violation and the deck found no judged marker on the 55 windows that
it samples.

Cells
-----

``make reports`` on the final netlist (``flow/cell_breakdown.py``):

.. code-block:: text

   synthesized netlist                                    48380
     removed by repair                                     1023
     kept, some resized                                   47357
   tap and end cells                                       3500
   scan lockup latches                                       16
   scan enable tree                                         399
   scan output buffers                                       13
   port buffers                                             124
   clock tree                                               838
   SRAM clock buffers                                         8
   hold buffers                                             559
     functional paths                                       360
     SRAM inputs                                            169
     scan paths (scan input pins and lockup latches)         30
   setup and slew repair                                   3353
   tie cells, one for each load                             108
   standard cells in the layout, fill aside               56275

Hold cells fell from 8,253 in r05 to 559. The sign-off counts 52,775 placed logic cells, without the tap and end
cells.

Worst paths
-----------

Five worst setup paths at SS and hold paths at FF for each mode (``make reports``, ``flow/worst_paths.py``, on the
flow's own extraction). Depth counts the cells from the launching register, cells is their delay with the load
of their wires, wires is the pin-to-pin wire delay, launch and capture are the clock arrivals at the two
registers at the late and early derates, and crpr is what the common part of the tree gives back.

.. code-block:: text

   func, setup, SS
      slack depth  cells  wires launch capture  crpr  start -> end
       38.0    20  795.0    4.8  256.2   223.1   7.7  u_downsample.cell_part[0]$_DFF_P_/QN -> u_downsample.u_row_acc.u_mem/wd_in[14]
       40.5    20  800.5    5.4  247.1   223.1   7.7  u_downsample.e_first_block_row$_DFF_P_/QN -> u_downsample.u_row_acc.u_mem/wd_in[15]
       48.7    23  814.1    5.5  240.4   205.6   7.7  u_upsample.u_tap_weight.weight_gain[27]$_DFF_P_/QN -> u_upsample.u_sum.part_low[65]$_DFF_P_/D
       48.9    23  805.0    4.1  242.9   204.9   7.7  u_upsample.u_tap_weight.weight_gain[142]$_DFF_P_/QN -> u_upsample.u_sum.part_high[263]$_DFF_P_/D
       51.9    24  800.8    5.4  242.8   205.0   7.7  u_upsample.u_tap_weight.weight_gain[97]$_DFF_P_/QN -> u_upsample.u_sum.part_low[196]$_DFF_P_/D

   func, hold, FF
      slack depth  cells  wires launch capture  crpr  start -> end
        8.0     2   38.1    0.2  119.6   142.9   7.6  u_upsample.u_tap_weight.factor_gain[29]$_DFF_P_/QN -> u_upsample.u_tap_weight.split_gain[29]$_DFF_P_/D
        8.0     2   38.2    0.2  120.1   143.4   7.6  u_upsample.u_tap_weight.factor_gain[152]$_DFF_P_/QN -> u_upsample.u_tap_weight.split_gain[152]$_DFF_P_/D
        8.1     1   32.2    0.4  126.5   151.2  14.9  u_downsample.u_divider.bits[0]$_DFF_P_/QN -> u_downsample.cell_part[11]$_DFF_P_/SI
        8.2     2   38.6    0.2  119.5   143.1   7.6  u_upsample.u_tap_weight.factor_gain[33]$_DFF_P_/QN -> u_upsample.u_tap_weight.split_gain[33]$_DFF_P_/D
        8.2     2   37.3    0.1  122.3   144.7   7.6  u_upsample.u_tap_weight.index_side[23]$_DFF_P_/QN -> u_upsample.u_tap_weight.factor_side[23]$_DFF_P_/D

   shift, setup, SS
      slack depth  cells  wires launch capture  crpr  start -> end
     4745.0     5  134.0   28.0 5257.0   211.6   0.0  scan_lockup_3/Q -> u_ring_node.g_curve[1].value[8]$_DFF_P_/SI
     4761.0     5  125.0   24.0 5254.0   211.9   0.0  scan_lockup_0/Q -> u_ring_node.g_range[4].value[0]$_DFF_P_/SI
     4781.0     4  123.0   20.0 5242.0   212.6   0.0  scan_lockup_12/Q -> u_ring_node.g_spatial[4].value[4]$_DFF_P_/SI
     4785.0     5  122.0   14.0 5246.0   211.7   0.0  scan_lockup_6/Q -> u_ring_node.g_curve[19].value[10]$_DFF_P_/SI
     4795.0     3  106.0   16.0 5244.0   210.8   0.0  scan_lockup_13/Q -> u_ring_node.g_spatial[50].value[1]$_DFF_P_/SI

   shift, hold, FF
      (the same five paths as func, hold, FF)

The setup paths at SS are as in r05: deep logic, under 6 ps of wire, and a capture clock 33 to 37 ps ahead of
the launch clock at the derates. The hold paths at FF are two-cell paths between registers of the upsampler
under different clock gates, where the capture clock arrives 23 ps late. In shift mode the closest setup paths
run from the lockup latches, which launch on the falling edge, into the ring node's flops.

Own checks
----------

The own checks ran in the same call (``make signoff`` runs them after the command): clock insertion delay
252.2 ps and skew 35.9 ps at SS, 98.9% of the flops gated, no SLVT cell, 16 chains of 646 to 647 flops shifted
without a wrong bit, no unknown control output after reset on the RTL or the final netlist, and the floorplan
targets met. The power ratios were stopped by hand during the idle run, while another run was being stopped,
and ``make CHECK_STAGE=final power-ratios`` finished them in the same build folder:

.. code-block:: text

   run             from ns      to ns  window ns   cells mW  macros mW   of full   limit
   workload        53291.2   145795.2    92504.0     18.961     26.771    100.0%
   half_load       53291.2   145795.2    92504.0     10.200     26.765     53.8%     60%
   idle            53347.6   145851.7    92504.1      1.134     26.759      6.0%     15%
