r22: releases 1.3.2 and 1.4.1, the grid reads held behind the filter's writes
=============================================================================

Run r22 is the development of releases 1.3.2 and 1.4.1 in the development build, on a machine whose build folder
started empty, together with the mends of two flow steps: the DEF comparison of release 1.3.1 and the port hold
step of the routed repair. The configurations are ``signoff/shale_blc_order.toml`` (``make order``, in
``build/order/tree``) and ``signoff/shale_blc_cover.toml`` (``make cover``, in ``build/cover/tree``).

Rebuild of the releases as signed off
-------------------------------------

At commit bf14fe2 the six releases were built in one call from the empty folder, on eight threads a stage, in
16.9 min; the derivative's build was then stopped by the changes below, and its layout was not needed again. The
committed views of releases 1.0 to 1.3.1 (every LEF and Liberty file under ``views/``) equal the rebuilt ones
byte for byte. These layouts are the ones measured below for 1.2, 1.3 and 1.3.1.

Grid reads after the filter's writes
------------------------------------

A window load read grid words with nothing that ordered the read after the filter's write. At five grid rows
the filter writes rows 2 to 4 only after a frame's last pixel, and a frame of one-pixel lines that follows reaches
grid row 3 before the filter has written it. The run ``grid_tail`` of the patched bench (``order/02``,
``cover/04``) sends that input and random variants of it. The fix (``order/01``, ``cover/03``) gives the filter a
pointer to the first cell not yet written, and the grid store refuses a read of the filter's grid at or past it
while the filter is busy, holding ``s_axis_tready`` through ``gs_rd_wait``. The first version compared whole words
instead of cells. It passed ``grid_tail`` but failed four of the twelve sign-off runs with "``s_axis_tready`` still
low 33 cycles after frame 3": at 128 x 160 the word that holds the end of grid row 1 also holds the start of row
2, so every frame's first window waited for the filter's tail.

.. list-table::
   :header-rows: 1

   * - tree
     - without the read order
     - with it (longest wait after a short line)
   * - 1.3.2, four taps
     - pixel mismatch in frame 4 at x 0 y 53: got 3dcf73dc, expected 3fffffff
     - ``BENCH PASS`` (517 cycles)
   * - 1.3.2, three taps
     - pixel mismatch in frame 4 at x 0 y 64: got 31cc731c, expected 3fffffff
     - ``BENCH PASS`` (611 cycles)
   * - 1.4.1, four taps
     - pixel mismatch in frame 4 at x 0 y 81: got 3fffffff, expected 3d4f53d4
     - ``BENCH PASS`` (85 cycles)
   * - 1.4.1, three taps
     - pixel mismatch in frame 4 at x 0 y 96: got 3fffffff, expected 37ddf77d
     - ``BENCH PASS`` (24 cycles)

Every other run of both trees passed with the order. A probe run, not committed, streamed a well-formed frame
and a frame of one-pixel lines at several sizes and read the filter's last write of the grid: 75 C + 40 cycles
after the last pixel for C grid columns (340 at 4, 2,515 at 33, 3,340 at 44 and 3,415 at 45 columns, at heights
of 160 to 196 lines). At 1440 x 164 and 1440 x 192 the one-pixel lines waited at most 22 cycles at four taps and
19 at three.

DEF comparison of release 1.3.1
-------------------------------

``make eco2-compare`` piped ``flow/def_compare.py`` through ``tee`` and took ``tee``'s status, and the script
counted the changed ``NETS`` count line as a difference outside the nets. The recipes of the comparison, of 1.3.1's
splice and of its change picture now exit with their scripts' status, and the count line is left out, since the
nets it counts are compared one by one. The case ``def-compare-case`` has a net outside the list moved from M8 to
M7, which fails ("1 nets differ, 1 of them unexpected"), and an expected added net, which passes; the old script
failed the second. On release 1.3.1 as rebuilt above, at commit 6e9c1ec:

::

    def_compare: 60043 nets, 2 specialnets in build/spare/tree/build/final.def; 25 nets differ, 0 of them
    unexpected, 0 differences outside the nets

The 25 are the 18 nets with new connections and wiring and the 7 added nets of the change. Run records r17 and r18
gave the old output ("outside the nets only the net count differs"), which exited 1.

Port hold
---------

The port hold step set a positive output minimum delay, which raises the hold slack that the repair sees, so it
added no cell at a short output. Both branches now lower the slack. ``flow/port_hold.tcl`` read each layout's hold
slack at FF, and ``flow/port_hold_compare.py`` compared it with release 1.1's:

.. list-table::
   :header-rows: 1

   * - layout
     - ports under 1.1's slack
     - worst
   * - release 1.2 (built at bf14fe2)
     - 14 outputs
     - 13.23 ps under, ``m_axis_tdata[19]``
   * - releases 1.3 and 1.3.1 (built at bf14fe2)
     - 27 outputs, ``s_axis_tready`` among them
     - 17.64 ps under, ``m_axis_tdata[19]`` (40.43 against 58.07 ps)
   * - release 1.3.2, the mended step
     - none of 92
     - least margin +0.78 ps, ``m_axis_tdata[1]`` (45.15 against 44.37 ps)

On 1.3.2 the step moved 35 ports, and the routed repair added 88 cells in all (releases 1.2 and 1.3, as rebuilt:
64 and 54). ``order-port-hold`` also runs 1.1's figures with ``m_axis_tdata[19]`` raised by 100 ps, which must fail.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - settings
     - result
   * - 1.3.2, 1
     - release 1.3's: trunk at the ``clk`` pin
     - routed stage 230.6 ps with one trunk buffer, final layout 238.0 ps at SS, over 236.6 ps
   * - 1.3.2, trial
     - trunk at the root buffer
     - 232.0, 170.9 and 136.4 ps at SS, TT and FF
   * - 1.3.2, 2
     - trunk at the root buffer (``CLOCK_TRUNK_AT=root``)
     - as the trial; setup +37.0 ps and hold +7.1 ps in the layout tool
   * - 1.4.1, 1
     - release 1.4's: outline derived at 52%, root cell BUFx12f
     - 213.1 ps at SS
   * - 1.4.1, trials
     - root cell BUFx8, BUFx6f; trunk at the root buffer
     - 228.0 / 166.1 ps and 227.1 / 164.1 ps at SS / TT (TT under 166.2 ps); trunk 232.2, 171.0, 137.0 ps
   * - 1.4.1, 2
     - trunk at the root buffer
     - as the trial; SIGNOFF FAIL on one goal: ``die_area_um2`` 23,306 um2 against 23,201 to 23,202, since the
       cells are 0.6% larger than 1.4's and the floorplan derived the outline again
   * - 1.4.1, 3
     - release 1.4's die and pins (``FLOORPLAN_FROM`` from 1.4's floorplan, rebuilt in ``build/cover/base``),
       trunk at the root buffer
     - 233.1, 172.0 and 138.2 ps; the abstract equals 1.4's byte for byte

Each layout ran from synthesis to GDS in 2 to 3 minutes on eight threads.

Sign-off
--------

Release 1.3.2: SIGNOFF PASS, 30 checks, with ``--record`` (``runs/signoff_1.3.2.txt``), at commit 9b0b7d1. Its
sign-off and the first of 1.4.1 ran side by side on seven cores each in 48.4 min, with at most 34.2 GB in use
(sampled every 30 s). The first sign-off of 1.4.1 failed ``die_area_um2`` alone (see above). Release 1.4.1 on
1.4's die: SIGNOFF PASS, 30 checks, with ``--record`` (``runs/signoff_1.4.1.txt``), at commit 826d4d5, in 45.1 min
beside the own checks of both releases.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (r18)
     - 1.3.2
     - 1.4 (r20)
     - 1.4.1
   * - setup at SS, func and shift
     - +39.4, +4,739.6 ps
     - +48.0, +4,727.2 ps
     - +27.4, +4,731.1 ps
     - +31.4, +4,734.0 ps
   * - hold at FF
     - +7.0 ps
     - +4.2 ps
     - +1.3 ps
     - +3.9 ps
   * - throughput, latency, longest gap
     - 1.219 Gpixel/s, 18, 21
     - 1.219 Gpixel/s, 18, 21
     - 1.062 Gpixel/s, 18, 21
     - 1.062 Gpixel/s, 18, 21
   * - clock latency (sign-off), skew
     - 234.3 ps
     - 229.8 ps, 37.3 ps
     - 232.2 ps
     - 235.5 ps, 30.4 ps
   * - power at TT, SRAMs; static drop VDD
     - 69.45 mW; 1.60%
     - 68.99 mW, 46.6 mW; 1.59%
     - 51.6 mW, 32.8 mW; 1.44%
     - 51.5 mW, 32.8 mW; 1.44%
   * - synthesized cells (the sign-off's count)
     - 50,103
     - 49,856
     - 48,224
     - 48,762
   * - line, branch and mutant coverage
     -
     - 99.3%, 98.6%, 93.3%
     -
     - 99.2%, 98.4%, 93.3%
   * - mutant survivors
     - the two of the verification plan
     - the same two
     - the same two
     - the same two

The bench's twelve runs took 45 s on 1.3.2, over the 40 s that the sign-off's note asks for, because
``grid_tail`` runs to its end on the mended RTL.

Own checks
----------

Every own check and further check of both releases passed on the signed-off layouts (``make checks-1.3.2`` and
``checks-1.4.1`` in 31.0 and 29.1 min, after the further checks of each):

.. list-table::
   :header-rows: 1

   * - check
     - 1.3.2
     - 1.4.1
   * - tree target at SS, TT, FF (target 231.6, 171.2, 137.7 ps)
     - 232.0, 170.9, 136.4 ps
     - 233.1, 172.0, 138.2 ps
   * - insertion delay, skew at SS
     - 261.3 ps, 46.6 ps
     - 246.9 ps, 26.2 ps
   * - power ratios: half load, idle, of full (standard cells)
     - 54.4%, 7.3% of 22.82 mW
     - 54.2%, 6.9% of 19.06 mW
   * - gated flops, SLVT share
     - 98.3%, 0%
     - 98.3%, 0%
   * - scan chains, scan shift
     - 16 of 651 to 652 flops, 0 failed
     - 16 of 650 to 651 flops, 0 failed
   * - four-state reset, RTL and netlist
     - 0 unknown
     - 0 unknown
   * - floorplan (outline, pins, SRAMs, layers)
     - 0 failed
     - 0 failed, 52.1% starting utilization on 1.4's die, 1.0's pin order
   * - spares
     - 62 clusters, 806 (1.45%), worst judged 11.80 um; 321 of 505 channel cells beyond 15 um
     - 60 clusters, 780 (1.46%), worst judged 12.65 um; 247 of 422 channel cells beyond 15 um
   * - abstract
     - equal to 1.2's
     - equal to 1.4's
   * - placed netlist against the RTL
     - EQUIVALENT
     - EQUIVALENT
   * - port hold at FF against 1.1
     - every port, least margin +0.78 ps
     - n/a
   * - names, feed points, largest panel
     - n/a
     - 0 clashes against 1.3.2's views (129 shared structures identical); feed points as configured; 6
       conflicts, 3 side reads, every macro written 500 times at all 224 addresses

CI (``.ci/run``, which runs ``make ci``) passed on a clean clone of commit 8bec655 with an empty HOME in 14 min
7 s. A first try in a clone outside the project's parent folder failed at the derivative's ``--only lock``,
which judged nothing there, since the locked limits were not beside it.

Not done
--------

Releases 1.0 and 1.1 were not signed off again. Their final DEFs, built again at commit a1cf87f, equal those
rebuilt at bf14fe2 byte for byte (sha256): 1.0's routed repair ran again with the mended port hold step, which
it does not take, and wrote the same database. The whole ``make signoff`` of the four releases now in the build was not run as one call in this run; run r23
did that in a clean clone. No run makes
a column refill wait for the filter (see the verification plan). The sampled DRC of both releases ran only the
sign-off's draw.
