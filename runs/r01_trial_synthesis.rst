r01: first synthesis at 16 taps
===============================

The first synthesis of the whole design ran at the SS corner with LVT cells only, with ``TAPS_X`` and
``TAPS_Y`` at 4 (commit 4cb10be, ``make synth``). It gave 48,881 cells, of which 10,342 are registers, and
12,204 um2 including the eight SRAMs. The synthesis timing estimate met 941 ps with 17 ps to spare. The
latest path runs from the denominator sum of the upsampler into the first stage of its division.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - share
   * - ``u_upsample``
     - 35,259
     - 72.1%
   * - ``u_bilateral``
     - 3,612
     - 7.4%
   * - ``u_ring_node``
     - 3,081
     - 6.3%
   * - ``u_cfg_sync``
     - 3,044
     - 6.2%
   * - ``u_downsample``
     - 1,432
     - 2.9%
   * - ``u_pix_out``
     - 1,283
     - 2.6%
   * - other units
     - 1,170
     - 2.4%
   * - total
     - 48,881
     -

Inside the upsampler, the tap weights take 17,543 cells and the weighted sums 10,601, so the tap count moves the
size most, as planned. A unit synthesis of the upsampler at 3 x 3 taps gave 24,084 cells against 36,571 at
4 x 4, so the whole design at 9 taps would be about 37,000 cells. The tap count stays at 4 x 4, which comes
nearest to the planned 50,000 cells. Cells are counted to the first unit that they feed, so the split between
units is approximate.

No SLVT cell was used, and none was needed at this stage.
