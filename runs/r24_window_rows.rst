r24: releases 1.3.3 and 1.4.2, the window rows held for the filter's tail
=========================================================================

Run r24 is the development of releases 1.3.3 and 1.4.2 in the development build, whose folder held the layouts
of run r22. The configurations are ``signoff/shale_blc_order.toml`` (``make order``, in ``build/order/tree``) and
``signoff/shale_blc_cover.toml`` (``make cover``, in ``build/cover/tree``).

Window rows of the filter's tail
--------------------------------

The filter's tail of a frame reads its last five grid rows from the window memory while the next frame comes
in, and the next frame writes its grid row i to the words of row i % 8. Nothing held those writes back: a frame
of short lines whose line 31 is full completes its grid row 0 about 900 cycles after it starts, and at 288
lines (nine grid rows) that row shares its words with row 8, which the tail still reads until 75 C + 40 cycles
after the last pixel of the frame before. The tail's last rows were then filtered in part from the new frame's
cells, and the new frame was corrected from them. The fix (``order/03``, ``cover/05``) brings the filter's
deferred start out as ``flt_tail``, and frame control holds ``s_axis_tready`` before a line with y % 32 = 31, or
the last line, while it is high. Only such lines lead to window writes, so no write of the next frame comes
before the tail's last read. The patched bench (``order/04``, ``cover/06``) adds the run ``window_tail`` with
that input and a variant of scene frames and noise.

.. list-table::
   :header-rows: 1

   * - tree
     - without the hold (read order kept)
     - with it (longest wait after a line)
   * - 1.3.3, four taps
     - pixel mismatch in frame 4 at x 0 y 177: got 1394e539, expected 13a4e93a (313 against 314)
     - ``BENCH PASS`` (2,733 cycles)
   * - 1.3.3, three taps
     - pixel mismatch in frame 4 at x 0 y 192: got 15354d53, expected 15655956 (339 against 342)
     - ``BENCH PASS`` (2,827 cycles)
   * - 1.4.2, four taps
     - pixel mismatch in frame 4 at x 0 y 209: got 1755d575, expected 1775dd77 (373 against 375)
     - ``BENCH PASS`` (1,833 cycles)
   * - 1.4.2, three taps
     - pixel mismatch in frame 4 at x 0 y 192: got 15354d53, expected 15655956
     - ``BENCH PASS`` (1,927 cycles)

At 320, 352, 384, 544, 576, 608 and 640 lines, and at 3200 lines on the block and 2432 on the derivative, the
copies without the hold failed as well, from line 209 (block, 320 lines) to line 3089 (block, 3200 lines); at
416 and 512 lines they passed. With the hold every height passed on both macros, with a longest wait of 2,733
or 2,734 cycles on the block and 1,833 or 1,834 on the derivative. On the derivative without the hold, the scene
pass also put out unknown pixels from line 176, which the mended copies do not.

A probe of the bench, not committed, printed when line 31 of the frame of short lines started: 3,417 cycles
after the last pixel of the frame before on the block (45 columns) and 2,517 on the derivative (33 columns), at
four and at three taps, in both ``window_tail`` and ``grid_tail``; that is 75 C + 42 cycles, two cycles after
the filter's last grid write. Every other run of both trees passed with the hold, and the runs of the sign-off
keep their latency of 18 cycles and their gap of 21 cycles. ``grid_tail`` now waits up to 2,733 cycles (1,833
on the derivative) at its line 31, where releases 1.3.2 and 1.4.1 waited at most 517 and 85.

A scratch copy of release 1.3.3 with the grid store's refusal of unwritten cells switched off passed
``grid_tail``: with the hold, lines 0 to 30 find their cells written. The cases of ``grid_tail`` therefore leave
out both fixes (``order-bench-case``, ``cover-bench-tail-case``), and the cases of ``window_tail`` leave out
only the hold (``order-bench-window-case``, ``cover-bench-window-case``).

Bench in the sign-off
---------------------

The first sign-off of both releases chained the whole flat pass of ``window_tail`` after ``grid_tail`` in the
entry of ``both_resets``. Its netlist simulation gave no verdict within the sign-off's 20 minutes at any of the
four initial states, on both macros (``gatesim`` 23 of 24 and 22 of 24; on the derivative ``idle`` was then not
run), and the RTL runs took 80 s and 65 s in all. The sign-off's runs now take the last two flat frames after
``config_change``, which fail without the hold at the same lines. That sign-off also failed ``record``, since
the grid_tail figure, the wire length and the new figure differ from r22's record; the final runs below were
made with ``--record``.

Port hold
---------

The first layout of 1.3.3 left three outputs under release 1.1's hold slack at FF: ``m_axis_tdata[5]`` by
1.38 ps, ``[24]`` by 0.59 ps and ``[7]`` by 0.31 ps. The step held only ports less than 1 ps above their
reference, and these three, a little more than that before the repair, lost up to 2.4 ps in the routing after
it. The step now holds every port less than 4 ps above its reference, to 4 ps above it. On the second layout
70 ports were held, and every one of the 92 data ports is at or above 1.1's slack, the least by +2.54 ps
(``m_axis_tdata[11]``, 48.15 against 45.61 ps). The derivative takes no port hold figures, and its final DEF
was the same byte for byte after the change.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - settings
     - result
   * - 1.3.3, 1
     - release 1.3.2's
     - setup +31.4 ps and hold +7.5 ps in the layout tool; three outputs under 1.1's hold slack (above)
   * - 1.3.3, 2
     - port hold step mended again
     - every port at or above 1.1's hold slack; setup +31.4 ps, hold +7.5 ps in the layout tool
   * - 1.4.2
     - release 1.4.1's
     - setup +40.9 ps and hold +7.2 ps in the layout tool

Each layout ran from synthesis to GDS in under 3 minutes on eight threads, and the second layout of 1.3.3 from
its routed database in about 2 minutes.

Sign-off
--------

Releases 1.3.3 and 1.4.2: SIGNOFF PASS, 30 checks each, with ``--record`` (``runs/signoff_1.3.3.txt``,
``runs/signoff_1.4.2.txt``), on the files of commit 7f97b63. The two ran side by side on seven cores each in
72 min, with at most 40.6 GB in use (sampled every 30 s). ``--record`` wrote the new figures to
``runs/signoff.csv``, so its ``record`` check compared nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3.2 (r22)
     - 1.3.3
     - 1.4.1 (r22)
     - 1.4.2
   * - setup at SS, func and shift
     - +48.0, +4,727.2 ps
     - +35.5, +4,711.4 ps
     - +31.4, +4,734.0 ps
     - +42.7, +4,716.2 ps
   * - hold at FF
     - +4.2 ps
     - +6.6 ps (scan path between two spare flops), output ports +55.5 ps
     - +3.9 ps
     - +4.4 ps (to a grid SRAM data pin), output ports +54.0 ps
   * - throughput, latency, longest gap
     - 1.219 Gpixel/s, 18, 21
     - 1.219 Gpixel/s, 18, 21
     - 1.062 Gpixel/s, 18, 21
     - 1.062 Gpixel/s, 18, 21
   * - ``grid_tail`` and ``window_tail`` waits (cycles)
     - 517, none
     - 2,733, 2,733
     - 85, none
     - 1,833, 1,833
   * - clock latency (sign-off), skew
     - 229.8 ps, 37.3 ps
     - 234.9 ps, 27.0 ps
     - 235.5 ps, 30.4 ps
     - 230.7 ps, 23.6 ps
   * - power at TT, SRAMs; static drop VDD
     - 68.99 mW, 46.6 mW; 1.59%
     - 69.07 mW, 46.6 mW; 1.60%
     - 51.5 mW, 32.8 mW; 1.44%
     - 51.79 mW, 32.8 mW; 1.44%
   * - synthesized cells (the sign-off's count), placed cells
     - 49,856, 55,778
     - 50,067, 56,458
     - 48,762, 53,323
     - 48,244, 53,036
   * - line, branch and mutant coverage
     - 99.3%, 98.6%, 93.3%
     - 99.3%, 98.6%, 93.3%
     - 99.2%, 98.4%, 93.3%
     - 99.2%, 98.4%, 93.3%
   * - mutant survivors
     - the two of the verification plan
     - the same two
     - the same two
     - the same two

The bench's twelve runs took 71 s on 1.3.3 and 69 s on 1.4.2, over the 40 s that the sign-off's note asks for:
the chained frames of ``window_tail`` and the waits of ``grid_tail``, which now last through the filter's tail,
add to the 45 s of r22. The netlist simulation of every run ended within the sign-off's time-out.

Repeat without ``--record``
---------------------------

Both sign-offs ran again at commit 8706cd4, whose code and configurations are those of 7f97b63, side by side on
seven cores each in 65 min (at most 34.1 GB), and this time compared the figures with the record. Release 1.4.2:
SIGNOFF PASS, 31 checks, ``record`` 22 of 22. Release 1.3.3: SIGNOFF FAIL on ``gatesim`` alone, 30 checks passed,
``record`` 22 of 22:

::

    FAIL  gatesim      23 of 24 items passed, 3772 s
            fail final/test=both_resets,grid_tail,period_ns=0.820: fails from seed1, seed2, seed3, ones: no
            verdict after 20 minutes

Every figure of both reports equals the first run's but the bench's time (60 s and 57 s). The netlist
simulation of the entry ``both_resets +grid_tail`` had taken 959 to 976 s on the derivative in this run and
964 s on the block in run r22, against the sign-off's time-out of 20 minutes for a run, with seven runs of each
of two sign-offs side by side. On the block it went over in this run at all four initial states, and it did not
in the first. ``signoff run signoff/shale_blc_order.toml --only gatesim -j 8`` then ran alone on the machine and
passed, 24 of 24 in 41 min, with that entry at 1,132 to 1,152 s (against 964 s in run r22). The entry is to be
shortened, or the sign-off given more time, before the next release.

Own checks
----------

Every own check and further check of both releases passed on the signed-off layouts (``make checks-1.3.3`` and
``checks-1.4.2`` side by side in 40 min, beside the further checks of each and CI):

.. list-table::
   :header-rows: 1

   * - check
     - 1.3.3
     - 1.4.2
   * - tree target at SS, TT, FF (target 231.6, 171.2, 137.7 ps)
     - 233.3, 172.5, 138.4 ps
     - 232.0, 171.4, 137.4 ps
   * - insertion delay, skew at SS
     - 251.8 ps, 32.5 ps
     - 245.4 ps, 23.3 ps
   * - power ratios: half load, idle, of full (standard cells)
     - 54.3%, 7.0% of 22.91 mW
     - 54.7%, 7.9% of 19.32 mW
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
     - 0 failed, 52.6% starting utilization
     - 0 failed, 52.0% starting utilization on 1.4's die, 1.0's pin order
   * - spares
     - 62 clusters, 806 (1.43%), worst judged 11.82 um; 308 of 487 channel cells beyond 15 um
     - 60 clusters, 780 (1.47%), worst judged 12.58 um; 230 of 430 channel cells beyond 15 um
   * - abstract
     - equal to 1.2's
     - equal to 1.4's
   * - placed netlist against the RTL
     - EQUIVALENT
     - EQUIVALENT
   * - port hold at FF against 1.1
     - every port, least margin +2.54 ps
     - n/a
   * - names, feed points, largest panel
     - n/a
     - 0 clashes against 1.3.3's views (128 shared structures identical); feed points as configured; 6
       conflicts, 3 side reads, every macro written 500 times at all 224 addresses

CI (``.ci/run``, which runs ``make ci``) passed on a clean clone of commit 7f97b63 with an empty HOME in about
17 min.

Not done
--------

Releases 1.0 and 1.1 were not signed off again; their inputs did not change, and their layouts were not built
again in this run. No single ``make signoff`` of the four releases in a clean clone was run at this commit. The
entry ``both_resets +grid_tail`` was not shortened, nor was the sign-off given more time, so a sign-off of 1.3.3
beside another can still time out on it. The window-tail runs cover three taps only at 288 lines. The sampled DRC of both releases ran only the
sign-off's draw.
