Verification
============

The design is verified against a bit-exact reference model (``model/shale_blc_model.v``) by a self-checking
testbench (``tb/shale_blc_tb.sv``). Both were written from the specification, apart from the RTL. The bench feeds
every accepted pixel to the model in order and compares every output pixel, with its TUSER and TLAST. It also
checks the port protocol in every cycle: output data held until taken, no pixel lost or repeated, a fixed latency
of at most 24 cycles, ``s_axis_tready`` low in the cycle after a frame's last pixel and high inside a well-formed
frame, a gap of at most 32 cycles between frames, the ring forwarding delay of three cycles, and no unknown
handshake after reset. A run ends with ``BENCH PASS`` only when every check passed.

The simulation model of the grid macros (``tb/macros/fakeram_256x64.v``) also checks the two pin rules of
:doc:`specification`, Grid store, and takes part in every run, on the RTL, on a netlist or on a mutant. The bench
arms the write rule in every run from its own copy of ``rst_n``, and the enable rule in run ``idle`` from the
8,192nd idle cycle on, long after the filter's tail. A broken rule is reported as an error and fails the run.

Runs
----

.. list-table::
   :header-rows: 1

   * - run (``+test=``)
     - content
   * - ``workload``
     - three back-to-back 256 x 192 frames at full rate with a non-trivial configuration; prints
       ``FIGURE gpixels_per_s`` and ``FIGURE latency_cycles``, and gives the full-load activity
   * - ``sink_random``
     - 128 x 160 frames with random, burst and toggling ``m_axis_tready`` and random input gaps
   * - ``min_panel``
     - back-to-back 128 x 160 frames with luma steps, the next frame offered in the cycle after the last pixel,
       the gap measured
   * - ``config_change``
     - kernel, range table, ratio, spatial table and panel size committed for the next back-to-back frame
   * - ``text_extremes``
     - white text on black and blue text on white with a narrow range table, curve points 0 and 4095 with ratio
       2047, an all-zero spatial table
   * - ``ring``
     - register reads and writes at every address, packets for other nodes, writes in every cycle of a pending
       commit, a commit in vertical blanking, a commit before the first frame after reset
   * - ``clk_reset``
     - ``rst_n`` alone in mid-frame with the output buffer full and a commit pending, a transfer in the first
       cycle after it, a reset that meets the last grid write of a frame's filter tail, minimum-length resets
       stepped across a transfer, a commit loaded at an early TUSER
   * - ``ring_reset``
     - ``ring_rst_n`` alone after each byte of a packet, a packet in the first cycle after it, a pending commit
       withdrawn, resets stepped through a commit handshake, pixels flowing throughout
   * - ``both_resets``
     - random traffic, then both resets at their minimum length, then checked frames
   * - ``malformed``
     - 132 x 164 frames with short and long lines, an early TUSER, lines without TUSER, and recovery
   * - ``half_load``
     - a frame in line bursts, one line at full rate and one line idle; half-load activity
   * - ``idle``
     - one frame, then 98,304 idle cycles; idle activity, and no grid macro enabled from the 8,192nd idle
       cycle on

The runs ``workload``, ``half_load`` and ``idle`` print the same activity window (``activity_start_ns`` and
``activity_end_ns``) for the power ratios.

The sign-off command runs the bench on the RTL and on netlists, measures line and branch coverage, and draws
mutants of the RTL that the runs must catch (``make ci`` runs the RTL part).

Release 1.1
-----------

Release 1.1 changes the luma weights (see :doc:`specification`, Luma). Its RTL, model and testbench are those of
release 1.0 with the patches of ``eco/`` applied to a copy in ``build/eco1/tree/``. The patched model computes the
new luma, and the patched bench adds run ``luma_weights``: a grey ramp, frames of saturated red, green and blue
alone, and the ramp again, 128 x 160 each, with a gain curve that stays under 1.0 so that no primary clips. The
sign-off command allows twelve runs in ``design.json``, so the run is chained after ``min_panel`` in one entry
(``+test=min_panel +luma_weights``); ``+test=luma_weights`` runs it alone.

A grey pixel has the same luma under any weights that add to 256, so the first ramp's grid is the same for both
weight sets, and the red frame after it differs only through the upsampler's range weight. The grids of the red,
green and blue frames then differ through the block means. ``make eco1-bench-case`` runs ``luma_weights`` on the
1.0 RTL under the patched bench and model and requires it to fail with a pixel mismatch; it fails in frame 2,
and in a run without the stop after five errors 19,602 of 20,480 pixels of frame 2 and every pixel of frames 3
and 4 differed. ``make eco1-bench-luma`` runs it on the patched RTL and requires ``BENCH PASS``. The green and
blue weights reach the range weight in no frame of the run, since the frame after a uniform primary takes no
weight from the range table; one luma unit feeds both the grid and the upsampler, so the grid frames cover them.

The ECO's equivalence is proved twice against the patched RTL. The synthesized netlist of release 1.0 must fail,
and the points that fail name the registers whose next state changed (the ten luma registers). The ECO's final
netlist must then pass, which also shows that no other register needed a change.

Release 1.3.1
-------------

Release 1.3.1 adds the black-level pass-through (see :doc:`specification`, Black-level pass-through). Its RTL,
model and testbench are those of release 1.2 with ``eco/03_black_level.patch`` and
``eco/04_black_level_bench.patch`` applied after the others, in ``build/eco2/tree/``. The patched model gives a
pixel whose three components are each below 64 a gain of 1024. The patched bench adds run ``black_level``, four
128 x 160 frames under a curve of gains 2.0 to 2.5 and a ratio of 1.5, so that every cell gain lies between 2.5
and 3.25 and a dark pixel that took it would change: a mixed frame, an all-dark frame (every component 0 to 63),
a mixed frame corrected with the dark frame's grid, and a mixed frame with gaps in the input under a random
sink. In a mixed frame the first and last pixel of every line and the first and last line are dark, and each
other pixel is drawn from dark noise, one component at exactly 64 with the others below, (63, 63, 63), a
saturated component beside two dark ones, and unsaturated grey. The run is chained after ``sink_random``
(``+test=sink_random +black_level``), since the sign-off allows twelve runs; ``+test=black_level`` runs it alone.

``make eco2-bench-black`` runs ``black_level`` on the patched RTL and requires ``BENCH PASS`` (81,920 pixels,
22,521 of them changed by the gain). ``make eco2-bench-case`` runs it on the RTL of release 1.2 under the
patched bench and model, and requires a pixel mismatch; it fails in frame 2, whose 20,480 pixels all differ in a
run without the stop after five errors. Eleven of the other twelve runs also fail on that RTL under the new
model, since their pictures hold pixels below 64; only ``idle``, which has no grid, passes. A dark-pixel test
of ``<= 64`` in place of ``< 64``, or one with the red or blue term left out, was each caught by the run in a
scratch copy. The edges of a frame are dark only because 128 and 160 are multiples of 32.

The proof of the 1.3.1 netlist against the patched RTL is ``make eco2-equivalence``; the proof that names the
changed register is described in ``tools/README.rst``.

Cover-screen derivative (release 1.4)
-------------------------------------

The derivative's bench and model come from ``cover/02_cover_bench.patch``: the bench instantiates
``shale_blc_cover``, the model and bench reset ``WIDTH`` and ``HEIGHT`` to 1080 and 2520 and limit them there, and
the register run writes 1084 and 2524 (and 1440 and 3200) and reads back 1080 and 2520. Every run of release
1.3.1 runs on the derivative at 941 ps and is listed in its design description.

``make cover-bench-largest`` runs ``largest_panel`` on the derivative's RTL. It streams four frames of 1080 x 2520,
each with other content, with pauses of 0, 37 and 74 cycles before frames 2 to 4 and 8,192 idle cycles after the
last, so that the last filter tail ends and frame 4 reads all of frame 3's grid. Every pixel is compared with the
model. Through probes of the grid store, which only the RTL has (``tb/grid_probes.sv``, bound into the bench
for this run alone, since the sign-off's bench may not reach inside the design), it checks in
every cycle that each macro's enable, write and address follow the map of :doc:`specification`, Cover-screen
derivative, that a read is held off exactly when a write takes its macro and is issued again unchanged in the next
cycle, and it fails at zero such conflicts, at zero reads that meet a write to the other macro of their grid, and
on any macro or address 0 to 223 that is never written or read. In run r20 it saw 6 conflicts and 3 such reads,
and every macro was written 500 times at all 224 addresses (16 s on four threads).

``make cover-bench-case`` runs it on a copy whose grid store reads grid 1 from macro g + (w % 2) in place of
2g + (w % 2) (``cover/cases/grid1_select.patch``), and requires a pixel mismatch in frame 3, the first frame
corrected with grid 1. A select that wires grid 1 as g + (w % 2) for writes and reads alike makes the grids share
a macro, and eleven of the twelve other runs catch it too. Eight of the twelve also catch the read-only fault;
``clk_reset``, ``both_resets``, ``half_load`` and ``idle`` pass on it. With back-to-back frames alone, no read met
a write to the other macro of its grid, and a ``write_blocks`` that ignored the macro passed; the pauses were
picked to catch it.

Grid read order
---------------

``order/02_grid_reads_bench.patch`` and ``cover/04_grid_reads_bench.patch`` add run ``grid_tail``. It commits a
configuration of 1440 x 160 (1056 x 160 on the derivative) with the curve 200 + 120k, every range, spatial and
kernel entry 255 and a ratio of 1024, and then streams with ``s_axis_tvalid`` held high and ``m_axis_tready``
high: two flat frames at 800, a frame at 800 with its lines 96 to 159 at 100, and a frame of 160 lines of one
pixel at 500, each with TLAST. After about 8,000 idle cycles it repeats the sequence with three scene frames and
a frame of one-pixel lines of noise. Every pixel is compared with the model, which corrects the one-pixel frames
from the complete grid of the frame before. The run prints ``FIGURE grid_tail_wait_cycles``, the longest time
that ``s_axis_tready`` stayed low after a line of a one-pixel frame. It runs alone as ``+test=grid_tail`` and,
since the design description holds twelve runs, after ``both_resets`` (``+test=both_resets +grid_tail``).

.. list-table::
   :header-rows: 1

   * - make target
     - tree
     - result (run r24)
   * - ``order-bench-tail``
     - release 1.3.3, four taps
     - ``BENCH PASS``, longest wait 2,733 cycles
   * - ``order-bench-taps3``
     - release 1.3.3 with ``SHALE_TAPS_X`` and ``SHALE_TAPS_Y`` 3
     - ``BENCH PASS``, longest wait 2,827 cycles
   * - ``order-bench-case``
     - the same two without ``order/01_grid_reads.patch`` and ``order/03_window_rows.patch``, which must fail
     - pixel mismatch in frame 4 at line 53 (four taps) and line 64 (three taps)
   * - ``cover-bench-tail``
     - release 1.4.2, four taps
     - ``BENCH PASS``, longest wait 1,833 cycles
   * - ``cover-bench-taps3``
     - release 1.4.2 with three taps
     - ``BENCH PASS``, longest wait 1,927 cycles
   * - ``cover-bench-tail-case``
     - the same two without ``cover/03_grid_reads.patch`` and ``cover/05_window_rows.patch``, which must fail
     - pixel mismatch in frame 4 at line 81 (four taps) and line 96 (three taps)

The waits are those of line 31, which completes a grid row and so waits for the filter's tail (:doc:`specification`,
Window rows). On releases 1.3.2 and 1.4.1, which have no window hold, the same run waited at most 517 and 85 cycles
(run r22).

The run ``largest_panel`` fails on a read that is held off without a write to its macro, so on release 1.4.2
it also shows that none of its reads waits for the filter.

Window rows
-----------

``order/04_window_rows_bench.patch`` and ``cover/06_window_rows_bench.patch`` add run ``window_tail``. It commits a
configuration of 1440 x 288 (1056 x 288 on the derivative) with the curve 200 + 120k, every range, spatial and
kernel entry 255 and a ratio of 1024. It then streams with ``s_axis_tvalid`` held high and ``m_axis_tready``
high: two flat frames at 200, a frame at 200 whose last grid row is at 1000, and a frame of 288 lines, each with
TLAST, whose line 31 is full and whose other lines have one pixel, at 0 up to line 31 and at 250 after it. After
the settle time it repeats this with three scene frames and a frame of noise whose lines 0 to 30 have one pixel
and whose later lines are full. The model corrects the last frame of each pass from the complete grid of the
frame before. The run prints ``FIGURE window_tail_wait_cycles``, the longest time that ``s_axis_tready`` stayed
low after a line of the last frame of a pass. ``+window_tail_width`` and ``+window_tail_height`` set another
panel. The run goes alone as ``+test=window_tail``. In the sign-off's runs its last two flat frames follow
``config_change`` (``+test=config_change +window_tail``): the first of them is then corrected with a gain of 1.0
after the change of panel size, and the frame of short lines fails without the hold at the same lines. The whole
run chained after ``grid_tail`` took the netlist simulation of that entry past the sign-off's 20 minutes.

.. list-table::
   :header-rows: 1

   * - make target
     - tree
     - result (run r24)
   * - ``order-bench-window``
     - release 1.3.3, four taps
     - ``BENCH PASS``, longest wait 2,733 cycles
   * - ``order-bench-window-taps3``
     - release 1.3.3 with three taps
     - ``BENCH PASS``, longest wait 2,827 cycles
   * - ``order-bench-window-case``
     - the same two without ``order/03_window_rows.patch``, with the read order, which must fail
     - pixel mismatch in frame 4 at line 177 (313 against 314) and line 192 (339 against 342)
   * - ``order-bench-window-heights``
     - release 1.3.3 at 320, 352, 384, 416, 512, 544, 576, 608, 640 and 3200 lines
     - ``BENCH PASS`` at each, longest wait 2,733 or 2,734 cycles
   * - ``cover-bench-window``
     - release 1.4.2, four taps
     - ``BENCH PASS``, longest wait 1,833 cycles
   * - ``cover-bench-window-taps3``
     - release 1.4.2 with three taps
     - ``BENCH PASS``, longest wait 1,927 cycles
   * - ``cover-bench-window-case``
     - the same two without ``cover/05_window_rows.patch``, which must fail
     - pixel mismatch in frame 4 at line 209 (373 against 375) and line 192
   * - ``cover-bench-window-heights``
     - release 1.4.2 at 320, 352, 384, 416, 512, 544, 576, 608, 640 and 2432 lines
     - ``BENCH PASS`` at each, longest wait 1,833 or 1,834 cycles

Without the hold the run fails at every height of the two lists except 416 and 512 lines, on both macros (run
r24, on the case copies). On the derivative without the hold, the scene pass also puts out unknown pixels
(from line 176 at 288 lines), which the fixed copies do not.

Known weaknesses
----------------

* Most frames are small. Only ``grid_tail`` and ``window_tail`` use the widest panel, and only the height list
  of ``window_tail`` reaches 3200 lines (``make order-bench-window-heights``), outside the sign-off's runs. The
  model alone was compared with an independent calculation at full size with a flat curve. The derivative's
  ``largest_panel`` covers its largest panel, 1080 x 2520, against the same model; nothing independent checked
  the model at that size.
* ``largest_panel`` needs the grid store's names in the RTL (a rename stops it compiling), and its pauses were
  picked from a sweep: a change to the filter's timing can bring its conflict counts to zero, and the run then
  fails until they are picked again. Frame 4's grid is written in full but not read back.
* The model loads a commit at the next frame's first pixel, while the hardware loads it in the gap. The bench
  therefore never resets a domain between a confirmed commit and the next frame.
* The sweep of ring resets through a commit handshake commits the values already active, so it detects a torn
  or wrong load, but cannot tell a loaded commit from a withdrawn one.
* Writes that land in a pending commit window are resolved by reading the staging registers back.
* ``scan_out`` is not checked by the bench; the scan shift simulation covers the chains.
* On the derivative, ``grid_tail`` without the read order and the window hold gets only three pixels wrong
  (lines 81 and 82 of the flat frame 4 and line 81 of the noise frame), so a small change to the filter's timing
  could hide the fault from it.
* No run makes a column refill wait for the filter, and none shows the hold of ``s_axis_tready`` within a line
  at a refill. A refill is first used 32 pixels after it starts, so only lines of 49 pixels or more use one,
  and such lines reach each tail row thousands of cycles after the filter has written it. The hold is there
  for the rule, and the argument rests on the tail's timing (:doc:`specification`, Grid read order).
* With the window hold, ``grid_tail`` passes even when the grid store's refusal of unwritten cells is switched
  off (a scratch copy of release 1.3.3, run r24): line 31 waits for the whole tail, and lines 0 to 30 find the
  cells they read written. No run now shows the read order on its own, and it stands on the argument in
  :doc:`specification`, Grid read order.
* ``window_tail`` and the height lists cover panels of 288 to 3200 lines at the widest panel of each macro, and
  three taps only at 288 lines. The hold itself does not depend on the panel: it waits for the filter's whole
  tail, whatever rows the next frame would write.
* The reset that meets the last grid write of a filter tail in run ``clk_reset`` is placed by a cycle count
  taken from a simulation of the RTL. A change to the filter's timing moves it off the write, and the lost reset
  of the grid write enable then survives the mutant draw again.

Surviving mutants
-----------------

The sign-off mutant draw leaves two survivors that no test at the ports can catch. Each was worked through
with the RTL.

.. list-table::
   :header-rows: 1

   * - mutant
     - why it is not seen at the ports
   * - ``up_window.v``: a shadow-window cell also loads during a column refill
     - the next line's window is read in the cycles after the line starts and ends four cycles before the first
       refill; an overlap needs five of its reads blocked by filter writes, and at most two filter writes fit in
       that window
   * - ``downsample.v``: bit 13 of a block sum inverted
     - a block sum passes that register four times, and four times 8192 is 0 modulo 16384, so every complete
       block mean is exact; an incomplete block row only occurs in a frame whose grid is never used

The block sum mutant was also given once to the equivalence checker, as a synthesized netlist of the mutated RTL
against the reference of the RTL, in the job of the placed netlist's proof with a budget of 15 minutes. It was
not proved. The job compares the SRAMs at their pins, and the mutant stores the sum in the row accumulator with
bit 13 inverted after the first and third line of a block row, so the checker found a difference at the write
data of ``u_row_acc`` within two minutes, named ``d_sum1[13]`` as its cause, and left the ports undecided. The
argument above stands.

Two mutants that survived earlier draws are caught by the pin checks of the grid macros:

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - ``grid_store.v``: a grid macro's chip enable stuck at 1
     - run ``idle``, where the enable is high in the idle stretch
   * - ``bilateral.v``: the reset of the grid write enable lost
     - run ``clk_reset``, whose reset meets the last grid write of a filter tail; the write stays pending and
       lands three edges after ``rst_n`` is sampled low
