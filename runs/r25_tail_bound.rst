r25: the filter's tail and the window hold at every panel width
===============================================================

Run r25 is a simulation of the RTL of releases 1.3.3 and 1.4.2 at commit b117d93: the trees ``build/order/tree``
and ``build/cover/tree`` and their copies at three taps (``build/order/taps3``, ``build/cover/taps3``), as
``make`` builds them. No layout, sign-off or own check ran; the views, pictures and sign-off records of run r24
stand.

Probe
-----

A scratch copy of each tree's bench, not committed, took a monitor that printed, in clock cycles counted from the
last accepted pixel of the frame before:

* the filter's last grid write of a frame (``gs_wr_en`` with ``gs_wr_last`` in ``u_bilateral``),
* the fall of ``flt_tail``,
* the first accepted pixel of line 31 of each frame, and its distance from the last pixel of line 30.

Each run was ``+test=window_tail +period_ns=0.820`` with ``+window_tail_width`` and ``+window_tail_height``, on
one simulator thread, 13 runs at a time. In ``window_tail`` frame 4 of each pass follows a well-formed frame 3
with ``s_axis_tvalid`` high throughout; its lines 0 to 30 are one pixel each and its line 31 is full. The figures
below are those of frames 4 and 8, the frames of short lines; the last grid write is read for every frame.

.. list-table::
   :header-rows: 1

   * - tree
     - widths at 160 lines
     - widths at 164 to 400 lines (every fourth line)
     - taller
     - runs, all ``BENCH PASS``
   * - 1.3.3, four taps
     - 128 to 1440, every fourth
     - 128, 256, 420, 424, 1412, 1416, 1440
     - 1412 x 3200, 1440 x 3200
     - 751
   * - 1.3.3, three taps
     - 128 to 1440, every fourth
     - as above
     - 1412 x 3200
     - 750
   * - 1.4.2, four taps
     - 128 to 1080, every fourth
     - 128, 256, 1056, 1060, 1064
     - 1056 x 2432, 1060 x 2432
     - 541
   * - 1.4.2, three taps
     - 128 to 1080, every fourth
     - 128, 224, 256, 1056, 1060, 1064
     - 1060 x 2432
     - 600

A further 61 runs of the derivative at a width of 1084 ended ``BENCH FAIL`` at their start, as the bench refuses
a panel wider than the derivative's 1080 pixels; they are not counted above.

Results
-------

Last grid write, in cycles after the frame's last pixel, for C grid columns; the same in every run of all four
trees, at every height:

.. list-table::
   :header-rows: 1

   * - last grid column
     - last grid write
     - ``flt_tail`` falls
     - held line 31 starts
   * - 12 to 32 pixels wide
     - 75 C + 40
     - 75 C + 41
     - 75 C + 42
   * - 8 pixels wide
     - 75 C + 43
     - 75 C + 44
     - 75 C + 45
   * - 4 pixels wide
     - 75 C + 47
     - 75 C + 48
     - 75 C + 49

Examples at four taps and 160 lines: 1,015, 1,017 cycles (write, line 31) at 416; 1,097, 1,099 at 420; 1,093, 1,095
at 424; 1,090, 1,092 at 428; 3,422, 3,424 at 1412; 3,418, 3,420 at 1416; 3,415, 3,417 at 1440. On the derivative:
2,515, 2,517 at 1056; 2,597, 2,599 at 1060; 2,593, 2,595 at 1064; 2,590, 2,592 at 1080. The same widths gave the
same figures at three taps, and 1412 x 3200 and 1060 x 2432 the same as at 160 lines.

Wherever line 31 was held, it started two cycles after the filter's last grid write, so at most 75 C + 49 cycles
after the frame's last pixel. On panels of at most 256 pixels at four taps (224 at three taps), on both macros, the
hold had ended before line 30 did, and line 31 started 22 cycles after line 30 at four taps and 19 at three, when
its window was loaded after the short line 30. There it started 704 to 708 cycles after the last pixel of the
frame before at four taps (608 to 612 at three), above 75 C + 49; at 128 pixels, for example, the tail ended at 341
cycles and line 31 started at 705. From 260 pixels (228 at three taps) on, every line 31 was held by the tail.

Cause, read from the RTL: the downsampler's cell divider (``seq_divider.v``) takes ten steps a cell, and a cell
waits in stage q until it is free (``downsample.v``, ``divider_start = q_valid & ~divider_busy``). On the frame's
last line a last grid column of one or two 4 x 4 blocks completes its cell four or eight cycles after the cell
before it, while the divider is still busy, so the last cell waits seven or three cycles.

Documents
---------

The specification (Upsampler window; Grid read order, Figures; Window rows), the interface (Pixel input), the
integration notes (Releases 1.3.3 and 1.4.2) and the release notes of release 1.4.2 give the figures of this run:
the last grid write at most 75 C + 47 cycles after the frame's last pixel, the window hold at most 75 C + 49 cycles
(3,424 at 45 columns), and the wait after a short line at most 75 C + 69 cycles (3,444 at 45 columns). Window rows
says that a line can still wait for its window after a short line beyond the hold on a narrow panel. The comment
of run ``window_tail`` in ``order/04_window_rows_bench.patch`` and ``cover/06_window_rows_bench.patch`` gives the
same bound for the tail.

Not run
-------

* The bound of the wait after a short line, 75 C + 69 cycles, is 22 cycles past the last grid write; no run made a
  window load wait for a cell past the frame's last grid write.
* Heights other than 160 ran only at the widths named above.
* The probe is not committed, and no test of the bench checks these bounds.
