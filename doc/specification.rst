Shale-BLC specification
=======================

Shale-BLC is the local-contrast backlight compensation engine of a display
pipe. It receives RGB pixels at one pixel per clock, measures a smoothed
block-mean luma grid of every frame, and corrects the next frame with a gain
that depends on the position of each pixel and on its own luma. Dark regions
are brightened more than highlights, so the backlight controller can dim
deeper while perceived contrast holds. The block is hardened as one flat ASAP7
macro, ``shale_blc``, with a compute clock of 941 ps (1.0625 GHz) and a
register-ring clock of 100 MHz.

While frame N streams through, the statistics branch forms the luma of every
pixel, reduces it to 4 x 4 block means and then to 32 x 32 cell means, filters
the cells with a 5 x 5 bilateral filter and writes the result, the base grid,
into one of two grid buffers. Frame N+1 is corrected from that grid. The
correction path never stalls, and its pipeline depth is fixed.

The ports, the register map and the ring protocol are given in
:doc:`interface`. This document defines the function bit-exactly, the frame
and configuration behaviour, the resets, the clocking and the floorplan. The
reference model (``model/shale_blc_model.v``) implements the function and the
frame rules of this document, and the RTL must match it on every output pixel.

Number formats
--------------

All arithmetic is on unsigned integers unless a value is stated to be signed.
``>>`` is a shift that rounds toward minus infinity (an arithmetic shift for
signed values). ``/`` is integer division with truncation, and is only used on
non-negative operands. ``clamp(v, lo, hi)`` limits v to the closed range.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - range
   * - pixel component (R, G, B)
     - 10-bit integer
     - 0 to 1023
   * - luma Y, cell mean, base value
     - 10-bit integer
     - 0 to 1023
   * - curve point, cell gain, pixel gain
     - U2.10 (12 bits, 1024 is a gain of 1.0)
     - 0 to 4095
   * - dimming ratio
     - U1.10 (11 bits)
     - 0 to 2047
   * - range, spatial and kernel table entries
     - U0.8 (8 bits)
     - 0 to 255
   * - panel width W
     - pixels, multiple of 4
     - 128 to 1440
   * - panel height H
     - lines, multiple of 4
     - 160 to 3200

Frames
------

Pixels arrive in raster order. The first pixel of a frame carries TUSER and
the last pixel of each line carries TLAST. The panel size in force for a frame
is the active width W and height H of the configuration loaded for it.

The grid has ``cols = (W + 31) >> 5`` columns and ``rows = (H + 31) >> 5``
rows, so 4 x 5 cells at the smallest panel and 45 x 100 at 1440 x 3200.
Cell (i, j) is row i and column j. The cells of the last column and the last
row cover fewer than 32 pixels when W or H is not a multiple of 32.

A frame is well formed when it starts with TUSER, has exactly H lines, and
every line has exactly W pixels. Only a well-formed frame produces a grid that
later frames use. A pixel that is not well placed is still corrected, and its
position is defined in `Frame control`_.

Luma
----

For every pixel, with the BT.2020 weights from release 1.1 on::

    Y = (67 * R + 174 * G + 15 * B + 128) >> 8

The sum is rounded to nearest by the added 128. The weights add to 256, so Y is at most 1023, and a grey
pixel (R = G = B) has Y equal to its component. Release 1.0 used other weights with the same rounding (see
:doc:`release_notes`).

Block and cell means
--------------------

The picture is divided into 4 x 4 blocks. Block (p, q) holds the pixels with
``4p <= y < 4p + 4`` and ``4q <= x < 4q + 4``. Its mean is::

    S  = sum of Y over the 16 pixels
    M  = (S + 8) >> 4

A cell holds the 8 x 8 blocks with ``8i <= p < 8i + 8`` and
``8j <= q < 8j + 8`` that lie inside the panel. With ``n`` blocks present
(64 inside the panel, fewer at the right and bottom edges)::

    T    = sum of M over the n blocks
    C    = (T + (n >> 1)) / n

Edge cells are therefore averaged over the blocks that are present, not
padded.

Bilateral filter
----------------

The filter smooths the cell means into the base grid while keeping edges. For
cell (i, j) with centre value ``c0 = C(i, j)``, every neighbour (i + di,
j + dj) with ``-2 <= di, dj <= 2`` that lies inside the grid contributes.
Neighbours outside the grid are left out. The kernel has six entries, chosen
by the distance class of the offset:

.. list-table::
   :header-rows: 1

   * - class k
     - offsets (``|di|``, ``|dj|``)
   * - 0
     - (0, 0)
   * - 1
     - (0, 1), (1, 0)
   * - 2
     - (1, 1)
   * - 3
     - (0, 2), (2, 0)
   * - 4
     - (1, 2), (2, 1)
   * - 5
     - (2, 2)

For each contributing neighbour with value v::

    r   = max(range[|v - c0| >> 4], 1)
    w   = kernel[k] * r                       (16 bits)
    num = num + w * v                         (31 bits over 25 taps)
    den = den + w                             (21 bits)

and the base value is::

    B(i, j) = c0                              if den = 0
    B(i, j) = (num + (den >> 1)) / den        otherwise

The result is a weighted mean of 10-bit values and is at most 1023. The
filter uses its own copy of the kernel, the range table and the panel size,
taken when it starts a frame (see `Frame control`_).

Per-cell gain
-------------

The curve has 33 points, ``curve[0]`` to ``curve[32]``, at base values 0, 32,
64 up to 1024. The gain of a cell with base value b is interpolated between
the two points around it, and then scaled toward 1.0 by the dimming ratio::

    k     = b >> 5                            (0 to 31)
    f     = b & 31
    d     = curve[k + 1] - curve[k]           (signed)
    g     = curve[k] + ((d * f + 16) >> 5)    (0 to 4095)
    e     = g - 1024                          (signed)
    g'    = clamp(1024 + ((e * ratio + 512) >> 10), 0, 4095)

A ratio of 1024 leaves the curve as written and a ratio of 0 gives a gain of
exactly 1.0. The clamp matters at large ratios: a curve point of 3.0 with a
ratio of 1.5 would give 4.0, which does not fit U2.10, and is read as
4095/1024.

Per-pixel gain
--------------

Each output pixel is corrected with a weighted mean of the gains of the
``TAPS_X`` x ``TAPS_Y`` cells around it. ``TAPS_X`` and ``TAPS_Y`` are 3 or 4
each and are fixed at synthesis (see `Sizes and margins`_).

The centre of cell column j is at pixel ``32j + 16``. For a pixel at column x,
the tap columns are::

    c0      = floor((x + 16 - 16 * TAPS_X) / 32)
    c_t     = c0 + t                          for t = 0 .. TAPS_X - 1
    dx_t    = |x - (32 * c_t + 16)|
    sx_t    = spatial[dx_t]   if dx_t <= 63, else 0

The rows follow the same rule with y, ``TAPS_Y`` and ``sy``. With four taps
the distances run from 0 to 64, and the tap at distance 64 has weight 0. With
three taps they run from 0 to 48.

A tap outside the grid takes the cell at the nearest edge,
``(clamp(r, 0, rows - 1), clamp(c, 0, cols - 1))``, while its distance is
still computed from the unclamped position. The base value b and the gain g'
of the cell give the tap's weight::

    rw   = max(range[|Y - b| >> 4], 1)
    w    = (sx * sy * rw + 255) >> 8          (16 bits)
    N    = sum of w * g' over the taps        (32 bits)
    D    = sum of w over the taps             (20 bits)

and the pixel gain is::

    G    = 1024                               if D = 0
    G    = min((N + (D >> 1)) / D, 4095)      otherwise

The weight is rounded up, so that a tap whose three factors are non-zero
never has weight 0. For every position at least one column tap and one row tap
lie closer than one cell, so a configuration whose spatial entries 0 to 31 are
non-zero never gives D = 0. The rule for D = 0 applies to configurations
outside that. A text pixel far from every base value (white text on a dark
page) reads the range table at its last entries, which are 0 for a narrow
range kernel; it then gets weight from the minimum range weight of 1 and is
corrected with the mean gain of its neighbourhood.

Output
------

Each component is multiplied by the pixel gain, rounded to nearest and
saturated::

    R' = min((R * G + 512) >> 10, 1023)

and likewise for G and B. TUSER and TLAST leave with their pixel unchanged.
When the grid is not valid for the frame (see `Grid validity`_), G is 1024 for
every pixel of the frame, so the output equals the input.

Grid store
----------

Two grids are kept, each in three ``fakeram_256x64`` macros. A grid is packed
continuously, six 10-bit cells to a 64-bit word: cell ``n = i * cols + j`` is
in word ``n / 6`` at bits ``10 * (n % 6) + 9`` to ``10 * (n % 6)``, and bits
63 to 60 are zero. Word w of grid g is in macro ``3g + (w % 3)`` at address
``w / 3``. A grid of 45 x 100 cells takes 750 words, 250 in each macro.
Continuous packing is needed because rows padded to eight words (800 words)
would not fit. The hardware steps cell, word and macro indices with counters,
and builds no divider by 6, by 3 or by the grid width.

The filter writes grid ``f % 2`` during frame f, counted from reset, and frame
f + 1 reads it. When a filter write and an upsampler read meet on one macro in
one cycle, the write wins and the read is issued again in the next cycle. The
upsampler has at least 32 cycles for every column it loads, so a retry costs
no throughput.

The filter writes each word when its sixth cell is ready, and also when the
last cell of a grid row is ready, even if the word is not full. The next row
then completes the word, and it is written again with all its cells. Without
the early write, the word that holds the end of row r and the start of row
r + 1 is written only after row r + 1 is filtered. At 128 x 160 that is word
1, which holds row 1, columns 2 and 3, and is needed by the first lines of
the next frame before the last grid row is filtered.

A grid macro's chip enable is high only in a cycle with a write to that macro
or a granted read of it. The block is idle from the time the filter has
written the last word of a frame's grid and the first window of the next
frame is loaded until a pixel, a commit or a reset arrives, and no grid macro
is enabled in that time.

No grid macro is written while the filter is in reset. ``rst_n`` passes the
two port stages before it resets the filter, so a write issued before then
can still land at the first three ``clk`` edges that sample ``rst_n`` low. No
write lands three edges after an edge at which ``rst_n`` is sampled low.

Grid validity
-------------

A grid is valid for frame N + 1 when frame N was well formed and its panel
size equals the active size of frame N + 1. A grid
measured at another size is packed for another number of columns, so a frame
after a size change, the first frame after reset and the frame after a
malformed frame are all passed with a gain of exactly 1.0.

Statistics memories
-------------------

The row accumulator (``fakeram7_256x32``) holds the running sums of two 4 x 4
blocks in each word, 14 bits each, at addresses 0 to 179 for the 360 blocks
of a 1440-pixel line. It is read and written once for every eight pixels. On
the fourth line of a block row the block means are formed and added to a cell
sum, which is kept at addresses 192 to 236, one for each grid column. The
cell sum is at most 64 x 1023, 16 bits. At the last line of a cell row (or of
the frame) each cell mean is divided out and packed into the window memory.

The window memory (``fakeregfile_64x64``, one read and one write port) keeps
eight grid rows of eight words each as a circular buffer, six cells to a word
as in the grid store. Grid row i is at words ``8 * (i % 8)`` to
``8 * (i % 8) + 7``. The downsampler writes it and the filter reads it. The
filter works on row i once row i + 2 is in the buffer (or once the frame's last
row is), and it finishes row i before the downsampler writes row i + 6, which
would overwrite row i - 2. The filter needs at most 25 cycles for the taps and
12 for the division of each cell, and a grid row is measured over 32 lines of
at least 128 pixels, so it keeps up with a margin of about one hundred. The
next frame's first rows go into the same buffer while the filter still
finishes the last three rows of a frame, and releases 1.3.3 and 1.4.2 hold
them back until it has (`Window rows`_).

Upsampler window
----------------

The upsampler keeps a window of ``TAPS_Y`` rows by ``TAPS_X + 1`` columns of
cells, each with its base value and gain. ``TAPS_X`` columns are in use and
the last one is loaded for the next step. A new column enters every 32
pixels, at x = 32 * m + 16 with four taps and at x = 32 * m with three, and
the column after it is then loaded from the grid store, its gains computed by
one interpolator that all cells share. The first window of the next line is
loaded during the current line, so a line starts with no wait. The first
window of a frame is loaded in the gap before the frame starts.

A line that ends early (TLAST before W pixels) can leave the next line's
window unloaded. ``s_axis_tready`` is then held low until it is loaded, for
at most 22 cycles counted from the cycle after the line's last pixel. In
releases 1.3.2 and 1.4.1 a window load also waits for any cell that the filter
has not yet written (`Grid read order`_). The wait
after a short line then ends at most 22 cycles after the filter has written
the cells of the next line's window, and so at most 75 C + 69 cycles after
the last pixel of the frame before, where C is the number of grid columns
(3,444 cycles at 45 columns). These are the only cases in which a frame's
pixels wait for the upsampler. In releases 1.3.3 and 1.4.2 a line that
completes a grid row also waits for the filter to finish the frame before,
and that wait ends at most 75 C + 49 cycles after that frame's last pixel
(`Window rows`_).

Frame control
-------------

``frame_ctl`` counts x and y from the accepted pixels. A pixel with TLAST
ends its line; the next pixel starts the next line at x = 0. A line longer
than W keeps counting x (saturating at 2047), and the extra pixels use the
edge column. A frame is open from its first pixel until one of:

* the pixel with TLAST on line H - 1 is accepted (the frame is complete), or
* a pixel with TUSER is accepted while the frame is open (the old frame ends
  incomplete, and the pixel starts a new frame).

While no frame is open the block is in the gap, and every pixel then starts a
frame, with or without TUSER. A frame that starts without TUSER is not well
formed.

The last pixel of a frame is predicted from the position counters and the
incoming TLAST, so ``s_axis_tready`` is low in the cycle after that pixel is
accepted. ``s_axis_tvalid`` and ``s_axis_tlast`` feed the next-state logic of
the ``s_axis_tready`` flop for this reason. A registered valid would let the
first pixel of the next frame in one cycle before the gap starts, and the
pipeline cannot hold it for the gap without breaking the latency limit.

In the gap, with ``s_axis_tready`` low, the block:

1. loads a pending commit into the active configuration,
2. hands the finished grid to the reader, decides its validity, and starts
   the next frame's filter on the other grid once the old frame's tail is
   filtered,
3. loads the first window of the new frame, computing its gains.

``s_axis_tready`` is low for at most 32 cycles, counted from the cycle after
the last pixel. A commit that reaches ``clk`` while these steps run makes them
run again once they end, for at most 32 cycles more. While the block waits for
the next frame, a commit that arrives makes ``s_axis_tready`` fall again and
the gap steps run again, so a commit made in vertical blanking applies to the
next frame. A commit made while a frame is open applies at the end of that
frame. After ``rst_n`` the block starts in the gap, so a commit made before
the first frame applies to it.

A pixel with TUSER that arrives while a frame is open ends that frame at once.
A pending commit is loaded with it, and the new frame is passed with a gain of
1.0, because the previous frame was not complete. The commit therefore never
waits for a last line that the new stream does not have.

The filter keeps its own copy of the kernel, the range table, the panel size
and the destination grid. It takes the copy when it starts a frame, which is
when it has finished the previous frame and the frame has started, and holds
it until the frame's last grid word is written. The last grid rows of a frame
are filtered after its last pixel, up to about 5,400 cycles into the next
frame at 1440 x 3200, while the active copy may already hold the next frame's
configuration. A frame whose grid cannot be valid for the next frame, because
it ended incomplete or because the next frame has another size, abandons its
filter at the next frame's first pixel.

Pipeline and latency
--------------------

Latency is counted from the cycle a pixel is accepted at ``s_axis`` to the
cycle it is presented on ``m_axis`` with ``m_axis_tready`` high, and must
not exceed 24 cycles. With ``m_axis_tready`` high it is 18 cycles at every tap
count, or up to 21 while pixels that a stall left in the output buffer are
queued ahead. The queue drains when the source pauses. The stages planned at
the start were:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - input port register
     - 1
   * - luma
     - 1
   * - range index, table reads, spatial weights
     - 2
   * - tap weights
     - 2
   * - numerator and denominator sums
     - 3
   * - division N / D, two quotient bits a stage
     - 6
   * - R, G, B times gain, rounding, saturation
     - 2
   * - output buffer bypass and port register
     - 1
   * - total
     - 18

The normalization is a restoring division with twelve quotient bits, since
the gain is a weighted mean of gains of at most 4095 and so needs no more.
The RTL's measured latency is given in the README.

The pipeline never stalls. ``s_axis_tready`` is high only while the output
buffer has a free entry for every pixel in flight. The buffer holds latency
+ 3 entries. Credits return through a registered copy of the output transfer,
so a credit goes round in latency + 2 cycles and the buffer never limits a
sink that takes a pixel every cycle. ``m_axis_tready`` drives the load of the
output registers and the read side of the buffer directly, so a transfer is
seen in its own cycle; a registered ``m_axis_tready`` would repeat or drop a
pixel whenever it toggles.

Configuration
-------------

Firmware writes the staging copy through the register ring, then sets the
commit bit (see :doc:`interface`). The commit crosses to ``clk`` through a
four-phase request and acknowledge on two-flop synchronizers. The active copy
is loaded from the staging bus, which holds still while the request is high,
at the next load point given in `Frame control`_. While a commit is pending
the ring node refuses staging writes and sets a sticky refused bit, so a
commit never mixes old and new values.

The staging copy is about 1,500 flops, the active copy the same, and the
filter's copy about 580.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are asynchronous in ``func``. Every path between
them is a listed synchronizer or data that a synchronized signal qualifies,
and is bounded to one ``clk`` period. In ``shift`` both clocks come from the
tester at 10 ns.

The block keeps correcting frames with the active copy while ``ring_clk`` is
stopped. A commit whose request is already high is loaded at its load point,
and its handshake completes when ``ring_clk`` runs again.

Both resets are active low and synchronous. Each passes through two register
stages at its port. The first stage clears the port handshakes
(``s_axis_tready``, ``m_axis_tvalid`` and ``ring_out_valid``) at the next edge
and the second resets the logic behind them, so no port accepts a transfer
into logic that is in reset. A transfer can still take place in the cycle
before the handshakes clear, and a pixel accepted in it is cleared with the
pipeline. Every clock gate is held open while its domain is in reset, because
a synchronous reset needs clock edges.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``rst_n``
     - 4 ``clk`` cycles
     - clears the pixel pipeline, the output buffer, frame and grid state
       (both grids invalid), the filter, and the commit acknowledge; loads the
       active configuration with its reset values. The ring keeps running.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - clears the ring parser, the output valid and the refused bit, and
       withdraws a commit request that ``clk`` has not acknowledged. It
       resets the staging copy to its reset values one cycle after the
       request is low. The pixel path keeps running with the active copy.
       ``CTRL`` reads 0 when it ends.

At power-up both resets are asserted, and ``rst_n`` is held until
``ring_rst_n`` has been low for its minimum length, so that a commit request
left by power-up is withdrawn before ``clk`` can load from the staging bus.

The minimum lengths cover the two reset stages, the clock gate latch and the
edge that applies the reset, with one cycle of margin. A ring reset clears a
pending request before it touches the staging copy. ``clk`` sees the request
fall within three of its cycles, which is less than one ``ring_clk`` cycle, so
no load from the staging bus can be under way when the staging copy changes.
A commit that was already loaded stays loaded, and its acknowledge completes
normally.

The ring input passes through two registers without reset, one for each reset
stage, ahead of both the parser and the forwarding path. A byte that arrives
in the first cycle after ``ring_rst_n`` rises therefore reaches the parser in
the cycle in which the parser leaves reset, and is not lost. A node forwards
each byte three ``ring_clk`` cycles after it arrives.

Clock gating and clock tree
---------------------------

Every register group has a clock gate (``clock_gate``, an ``ICGx`` cell with
its test enable on ``scan_en``), enabled by the valid bit of its pipeline
stage, its write decode or its refill strobe, and held open in reset. There is
one level of gating between the root and the flops. The tree is rooted at
``clk`` on the north edge, and is built to 350 ps of insertion delay and
80 ps of skew at SS, with the SRAM clock pins on the register tree.

The tree is built from LVT buffers (``BUFx4`` to ``BUFx12f``, with a ``BUFx16f``
at the root) on M5 to M7, where the wire resistance is a third of the default
estimate, and with a skew bound of 45 ps, so that the builder does not trade
skew for slack. Each SRAM clock pin is taken off the root before the tree is
built and gets its own buffer in the pin channel beside the SRAM, driven from
the tree net whose arrival brings the pin closest to the mean arrival of the
flops. The builder would otherwise give the SRAMs a separate macro tree that
clocks them well ahead of the flops, and the hold repair on their inputs would
grow. About 8,800 sinks at this depth give an insertion delay near 220 ps, well
inside the 350 ps cap, which leaves room for the port flops of the neighbours
that are balanced to the same target.

The root nets of both trees (the clock ports, the first level of each tree and
the delay chain of ``ring_clk``) are routed with double spacing on every layer.
They are the longest clock wires, and the spacing takes most of their coupling
away, which moves every edge of the block and which the sign-off does not
time. The rule took 8.5 ps off the insertion delay and changed neither skew nor
routing (runs/r06). The trunk and leaf levels have no rule, because the trunk
levels gave no further gain and left a router violation beside a ruled net.

Timing repair
-------------

Setup is repaired to a margin of 10 ps at placement and after the clock tree,
and to 5 ps on the routed layout. Hold is repaired to 6 ps beyond the 8 ps of
hold uncertainty in the SDC, because the timing of a block inside its parent
reads a few ps worse than the block alone. The margin is applied as extra
clock uncertainty while the repair runs, so that no end that already meets it
gets a cell. The kit's delay cells (``HB1xp67`` to ``HB4xp67``) are free for
hold repair, while other ``xp`` cells stay barred.

The last repair runs on the routed layout as an ECO stage with its own
database: repair on the extracted wires, incremental global routing, the wires
of every net whose cells or pins moved removed, and detailed routing again.
In shift mode the repair leaves ``scan_en`` free, because the timer passes no
edge through a clock gate whose test enable is held at 1.

Scan
----

Every flop is replaced by a scan flop after the floorplan, and the flops are
stitched into 16 chains balanced to within one flop after global placement.
The flops behind one clock gate follow one another in a chain, in a serpentine
over 8 um bands, and the gates' groups follow one another in the order of their
centres. A scan path then rarely crosses from one branch of the clock tree to
another, where the skew between branches would need a hold cell on almost every
link. A chain that passes from ``clk`` flops to ``ring_clk`` flops has a
lockup latch. No chain ends on the first stage of a synchronizer. The SRAMs
are not on the chains. ``scan_en`` is also the test enable of every clock
gate.

Floorplan
---------

Pixels enter on the west, cross the middle of the die and leave on the east.
The eight SRAMs stand along the south edge in data-flow order: the row
accumulator and the window memory at the west end under the statistics units,
then the six grid macros in back-to-back pairs under the upsampler, with pin
channels between the pairs. Standard cells fill the band above them. The ring
node and the staging copy are placed toward the north edge, where the ring
ports are. Signals route on M1 to M7; the supply uses the M1 and M2 rails,
straps on M9 across the die and straps on M8 over the SRAMs, with via stacks
down to the rails and to the SRAMs' M4 supply pins.

Sizes and margins
-----------------

The outline is 1.6 times as wide as it is tall and is sized for 52% utilization
of standard cells and SRAMs, with every flop counted as a scan flop, because
the swap comes after the floorplan. The figures from synthesis and the derived
die size are in the README and in runs/.

The first synthesis at 16 taps gives 48,881 cells, 10,342 of them flops, and
the outline below is derived from it. The core area A is the cell area with
every flop counted as its scan twin, plus the SRAMs, divided by 0.52. With a
margin m between die and core, the core height H solves
1.6 (H + 2m) = W + 2m and W H = A, and is rounded to whole rows of 0.27 um and
sites of 0.054 um.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - standard cells
     - 8,257 um2
     - synthesized cells, each DFFHQN counted as the SDFH that replaces it
   * - SRAMs
     - 4,799 um2
     - one 8.36 x 42 um, one 8.36 x 28 um and six 16.72 x 42 um
   * - core
     - 200.88 x 124.74 um
     - 25,058 um2, 52.1% utilization
   * - margin
     - 1.08 um
     - four rows, wide enough for the supply ring
   * - die
     - 203.04 x 126.90 um
     - aspect 1.600
   * - SRAM band
     - 42 um high
     - from the south edge of the core, 1.62 um of halo at the sides of each
       SRAM and 1.08 um above it
   * - pin channels
     - 10 um
     - five, each kept free of logic in global placement

The SRAMs start 10 um from the west edge of the core and end 147 um further
east, so the rows beside them on the east side are 34 um wide. A channel lies
west of the row accumulator, one between the window and the first grid pair,
one between each two grid pairs, and one east of the last pair, where its pins
face the open rows. Soft placement blockages cover the channels, so that the
buffers that the SRAM pins need for hold can be placed there later.

The rails on M1 and M2 reach straps on M9 through via stacks. The M9 straps
are 1.6 um wide and the VDD and VSS straps alternate every 4 um, so every
SRAM, at 8.36 um or wider, lies under straps of both nets. The parent feeds
each strap at both of its ends, which makes the places of the straps part of
the block's interface. M8 runs parallel to the rails, and an M8 strap would
cut off the rails under it from their stacks. In the core, M8 therefore
carries only the horizontal sides of a 0.4 um ring in the margin.

M7 may be at most 0.64 um wide across its direction, and a stack under a
1.6 um strap would leave an M7 pad as wide as the strap. The stacks split V6
and V7 into single cuts on every fourth M7 track (0.256 um apart), each with
a pad of its own, while the rows of cuts below and above them span the
strap. The kit's generated M5 to M6 via has one cut in a stack, and its
fixed via (VIA56) is arrayed in its place.

Each SRAM has a grid of its own, with an M8 strap over every M4 supply pin.
The strap is joined to its pin by stacks along the whole pin and to every M9
strap of its net that crosses it. An M4 supply pin is 96 nm high and has
about 5 ohm per um, and a pin that reached the grid only where an M9 strap
crossed it would drop several millivolts along its own length. The M8 straps
are 5/8 of the spacing between neighbouring supply pins wide, which gives
0.24 um on the 0.384 um spacing of the row accumulator and the grid SRAMs and
0.48 um on the 0.768 um spacing of the window memory, the SRAM with the most
current per area. Each strap is flush with the bottom edge of its pin, so
the lowest one stays inside the outline and clear of the ring. No rails lie
under an SRAM, and these straps cut off no stack.

An SRAM's M8 straps run out to the far edge of any M9 strap that crosses the
SRAM's side, up to 1.6 um beyond the outline, where they would meet the
stacks from the rails. The rows keep 1.62 um from the sides of each SRAM for
that reason, and 1.08 um from its top.

RTL freeze
----------

The RTL is frozen at commit 722cb28, after the first whole sign-off run found
no fault in it (runs/r03). The die is 203.04 x 126.90 um (25,766 um2) at the
freeze. A later change to the RTL needs a reason from a sign-off report, a
review or a failing test, and is recorded in runs/ with it.

Speed grade at 1.22 GHz
-----------------------

Release 1.2 is the function of release 1.1 (the RTL with the patches of ``eco/``) at a ``clk`` period of
820 ps, for the primary pipe of a 165 Hz panel of 1440 x 3200: 1.06 x 165 / 144 = 1.215 Gpixel/s with the
same blanking. It is a drop-in for release 1.1: the same outline, pins, pin order and ports, and the same
mean clock arrival at the registers. Every other target stands as for release 1.0, in the same units.

Constraints. The functional constraints differ from release 1.1's only in the period of ``clk`` and the two
clock-domain bounds, all 820 ps (``grade/01_period_820.patch``). The setup uncertainty stays 28 ps and the
hold uncertainty 8 ps, the derates 0.95 and 1.05 (0.90 and 1.10 on the SRAMs), and the port budgets 380 ps
in and 420 ps out from the mean clock arrival. Since the budgets stay fixed while the period shrinks, the
121 ps come entirely out of the block's side of each port path (440 ps left for the input paths, 400 ps for
the output paths) and out of every register-to-register path. The shift mode keeps its 10 ns.

Margins. Synthesis maps the design for the 820 ps clock, and every setup repair of the layout (placement,
clock tree and routed repair) aims at 25 ps instead of the 10, 10 and 5 ps of release 1.0. The layout tool's
timer and the sign-off's have parted by 5 to 16 ps on the same database (release 1.0: +38.0 against +43.2 ps;
release 1.1: +6.8 against +22.8 ps), so a 25 ps margin in the layout tool covers that difference in either
direction without a second round. Hold is repaired to the same 6 ps beyond the uncertainty as before.

SLVT budget. The cap is 28% of the cells. The routed database of release 1.1, timed at 820 ps, misses on 611
endpoints, with 3,809 cells on the failing paths; a swap of cells to SLVT alone takes 2,100 of them to reach
-2.9 ps (run record r11). Each unit has a budget of SLVT cells (``grade/slvt_budget.txt``), 11,000 in all
(20.8% of the cells of release 1.1): luma 200, downsampler 400, filter 800, tap weight 3,500, sum 3,500,
scaling 2,000, the rest of the upsampler 300 and the other units 300. A swapped cell counts to the unit of
the endpoint whose path it was swapped for. The swap (``flow/vt_swap.tcl``) runs after the sizing repair of
each stage, on the paths that are still under 10 ps, because an SLVT cell anywhere adds the SLVT implant
layers to the abstract's obstructions and the abstract must stay release 1.1's.

Pipeline. Every unit's need fits its budget, so no stage is re-pipelined: the latency stays at 18 cycles of
the 24 allowed, and the output buffers at latency + 3 = 21 entries.

Clock tree. The tree is built as for release 1.0. A common trunk between the ``clk`` pin and the root buffer
then brings the mean clock arrival at the registers to release 1.1's 231.6 ps at SS, which keeps the figures
at TT and FF within 5 ps of 171.2 and 137.7 ps as well. The trunk is tuned on the routed and extracted wires
of the routed repair stage: a buffer is added at the root while the mean is short of the target, of the size
that brings it nearest. Every register shares the trunk, so the reconvergence credit takes back its derate
and it changes no setup or hold slack; it moves only the arrival to which the parent's port flops are
balanced.

Ports. A parent built for release 1.1 is to keep the hold slack that release 1.1 had at each data port at
FF. The routed repair reads 1.1's hold slack of every functional data port (``flow/port_hold.tcl``). Where the
grade's is under 1.1's plus 1 ps, the port takes a negative minimum delay of 1.1's slack less 5 ps while the
hold repair runs, which lowers its slack by that much at an input and at an output alike, so the repair's
6 ps margin leaves it above 1.1's slack. Release 1.3.2 is built this way, and every port of it ends at or
above 1.1's slack (``make order-port-hold``, run r22). Releases 1.2, 1.3 and 1.3.1 were built while the step
gave an output a positive minimum delay, which raised the slack that the repair saw, so the repair added no
cell at a short output. Their inputs end at or above 1.1's slack, but 14 outputs of release 1.2 stay up to
13.2 ps under it, and 27 outputs of releases 1.3 and 1.3.1 up to 17.6 ps (``m_axis_tdata[19]``, 40.4 against
58.1 ps), with at least 38.0 ps against the budget (run r22).

Floorplan. The die and the signal pins are those of release 1.1's final DEF (``flow/def_pins.py``), taken
as they stand instead of being sized and placed afresh. The macros, taps, supply grid and scan are built as
for release 1.0.

Spare cells (release 1.3)
-------------------------

Release 1.3 is release 1.2 with a population of spare cells in its base, so that a later change can be made
in the metal masks alone. It is built from the same synthesized netlist as release 1.2 (the two netlists are
compared byte for byte) and is a drop-in for it: the same outline, pins, pin order, ports and LEF, and the same
tree target. Every other target stands as for release 1.2.

Mix. A cluster holds 13 spares and two tie cells. The kinds come from the cone of release 1.1's change, which
was built of full adders, inverters, majority, OR2, XOR2 and AND-OR gates, and from what a late fix usually
needs: an inversion, a gate, a select, a wide zero-detect, a buffer and one register stage.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
     - serves
   * - inv
     - ``INVx2``
     - 2
     - inversion; an OR2 with a NOR2
   * - buf
     - ``BUFx4``
     - 1
     - a long or heavily loaded net
   * - nand2
     - ``NAND2x1``
     - 2
     - gating; the second level of a wide detect
   * - nor2
     - ``NOR2x1``
     - 1
     - gating
   * - nor3
     - ``NOR3x1``
     - 2
     - a zero-detect, three bits a gate
   * - aoi22, oai22
     - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - AND-OR and OR-AND; a select with an inverter
   * - xor2
     - ``XOR2x1``
     - 1
     - a sum bit or a compare
   * - fa
     - ``FAx1``
     - 1
     - a sum and a majority (its carry)
   * - flop
     - ``SDFHx1``
     - 1
     - one register stage, on the ungated ``clk``
   * - tie
     - ``TIELOx1``
     - 2
     - holds the cluster's inputs low

The mix is ``spare/mix.txt``. A cluster's cells take 7.1 um of row, which the stage lays in three rows.

Grid. The clusters stand on a triangular grid whose covering radius r is 12 um: columns sqrt(3) r = 20.8 um
apart (the core's width divided evenly), rows 1.5 r = 18 um apart, and every other row shifted by half a
column. One row lies r / 2 above the top of the SRAM band and its halo. A grid point is kept where a cluster
fits 2.5 um clear of the core's edge, every SRAM with its halo (1.62 um at the sides, 1.08 um at the top and
bottom) and every channel between SRAMs. Where keep-outs removed points, any spot of the free area that is
still more than r from every point gets a cluster at the nearest spot that fits. The 3 um between r and the
15 um limit take the spread of a cluster and its legalization. The grid and the keep-outs are taken from the
floorplan (the SRAM instances and the channels' placement blockages), never from coordinates.

Wiring. Every input of a spare gate is tied to one of its own cluster's two tie cells, in turn, and every
output is left open. Gates, ties and tie nets carry dont_touch, so no repair sizes, buffers or uses them. The
spare flop is left free for the tree builder, which stops at a dont_touch flop: its clock pin hangs on the
root of ``clk`` before the tree is built, with no clock gate above it, its D is tied low, and the scan stitch
takes it into a chain like any other flop. The spares are created after global placement by a stage of their
own (``flow/spares.tcl``, run only where ``SPARE_MIX`` is set), legalized with the rest of the design and then
fixed, so no later stage moves them. Each carries its cluster number as a property, and a change finds spares
by name prefix (``spare_c``) and that property.

Population. 62 clusters: 56 on the grid and 6 at the edges of the keep-outs. That makes 806 spares and 124 tie
cells, 930 cells of 119.3 um2 in all (0.48% of the core area), and the spares are 1.44% of the 55,817 placed
standard cells of the final layout (run r17). Every placed standard cell outside the SRAM channels and halos
lies within 11.8 um of a cluster's centre. The 527 cells inside the channels and halos, the SRAM pins' buffers
and ties, are not judged: no spare may stand there, and 343 of them lie more than 15 um from the nearest
cluster (49.3 um at most, at the foot of a channel). The 62 spare flops fall into one chain (chain 4), because
the stitch keeps each clock branch together and they share the root; the 16 chains hold 650 or 651 flops.

Clock tree. The spare flops add 62 sinks at the root. The common trunk of release 1.2 stands at the ``clk`` pin
instead of at the root buffer (``CLOCK_TRUNK_AT=pin``): there it also takes the wire down to the root off the
port's driving cell, and moves the mean by 9.9 ps, where a buffer at the root moved it by at least 13.1 ps and
left the sign-off's figure at 238.5 ps, over the goal's 236.6 ps.

Black-level pass-through (release 1.3.1)
----------------------------------------

Function. A pixel whose R, G and B are each below 64 leaves the block unchanged: its gain is exactly 1.0
(G = 1024 in `Per-pixel gain`_), whatever the curve, tables, ratio and grid, so that near-black noise is not
lifted. A component of 64 is not black. The statistics branch, the grid, TUSER, TLAST, latency and throughput
are those of release 1.2.

Logic. The scaling stage already forces G = 1024 for a zero denominator, from a select bit that rides through
the divider's six stages beside the pixel's R, G and B. The zero-detect of the top four bits of each
component, ORed with the select bit of the stage before, drives the D input of the select's register in the
divider's last stage (``u_upsample.u_divide.stage[5].side_next[32]``). The multiply stage keeps its logic and
no register is added. The RTL change (``eco/03_black_level.patch``) is written in the same form, so that
equivalence matches register by register.

Metal-only change. The change is made on the routed database of release 1.3 by rewiring spare cells only
(``flow/eco2.tcl``). The proof of 1.3's synthesized netlist against the patched RTL names the one changed
register. Its new cone takes the QN of the select's register in stage 4, whose complement serves the OR, and
the twelve bits at the D pins of stage 5's copies of them. The detect is four NOR3, two NAND2 and one OAI22 in
three levels, D = ~((~(z0 & z1) | ~(z2 & z3)) & ~select), from the two clusters nearest the cone (clusters 61
and 2, 5.0 and 9.8 um away). The nets whose pins change are the twelve bit nets and the select's net (new
loads), the old net at the register's D (its load removed), the seven new nets, and the four tie nets of the two
clusters (loads removed): 25 nets. They are routed alone on M2 to M7, with every other net, the clock nets
included, held as special wiring with its present shapes (``flow/eco_route.tcl``), and their wiring is spliced
into the rewired DEF (``flow/def_splice.py``). No cell is added, removed, moved or resized.

Cover-screen derivative (release 1.4)
-------------------------------------

The display processor's second pipe drives the cover screen, with panels of at most 1080 x 2520 at 120 Hz.
Its copy of the block is a derivative macro, ``shale_blc_cover``: the block with the function of release
1.3.1, its grid store cut from six SRAMs to four, spare cells in its base as in release 1.3, and an outline
of its own, sized at 52% utilization by the rule of `Sizes and margins`_. The clock (941 ps), ports, port
budgets, latency (18 cycles), throughput and every locked limit of release 1.0 stand, with a die-area
ceiling of 24,300 um2 in place of release 1.0's outline. Macro, top module, Liberty cell and GDS top structure
are named ``shale_blc_cover``, and no name in its views is that of another object in release 1.3's views, so
both macros can stand in one chip. Nothing of it is pin-compatible with releases 1.0 to 1.3.1.

Build. The derivative is built in a copy of the project with the patches of eco/ (releases 1.1 and 1.3.1; the
design description's hunk of ``eco/04`` is left out, since it carries the 820 ps argument of the speed grade)
and then its own: ``cover/01_cover_rtl.patch`` (RTL) and ``cover/02_cover_bench.patch`` (model, bench and
design description). grade/ is left out because it sets only the 820 ps period. The layout runs the same
scripts and stages as the block, with the top's name, the spare mix and the pin order as settings
(``cover/cover.mk``).

Panel. Width 128 to 1080 and height 160 to 2520 pixels, multiples of 4. ``WIDTH`` and ``HEIGHT`` reset to
1080 and 2520 and are limited to these ranges when written, so a 1440 x 3200 setting reads back as
1080 x 2520 and no panel addresses past the grid (:doc:`interface`, Cover-screen derivative). The statistics
branch keeps its counter widths, since the largest grid still needs 6-bit columns and 7-bit rows, and the row
accumulator and window memory are those of the block.

Grid store. A grid of at most 34 x 79 = 2,686 cells takes 448 words of six cells. Each grid lies in two
``fakeram_256x64``: word w of grid g is in macro ``2g + (w % 2)`` at address ``w / 2`` (0 to 223), so four
grid SRAMs serve both grids. The macro index within a grid is one bit, stepped with the word count. A new
window column needs four cells in four grid rows, so at most four words, which can all fall in one macro: four
reads in the 32 cycles between columns. The next line's first window needs at most eight words, read during
the current line. Both leave most read slots free.

The filter's tail writes the last rows of grid N during the first cycles of frame N+1 (up to 2,590 cycles after
a frame's last pixel at 1080 x 2520), while the upsampler reads the first windows of that frame from the same
two macros. With two macros a grid, such a write and read meet in one macro with a chance of one in two rather
than one in three. The rule of `Grid store`_ stands: the filter's write wins and the read is issued again in
the next cycle. The run ``largest_panel`` streams four frames of 1080 x 2520, each with other content and
pauses of 0, 37 and 74 cycles before frames 2 to 4, with the clock running through the last tail; it fails
at zero such conflicts, on a read granted against a write or held off without one, on a macro select or address
that differs from the map above, and on any macro or address in use that is never written or read.

Outline. The core area is the synthesized cell area with every flop counted as its scan twin, plus the spare
population, plus the SRAMs, divided by 0.52, with the aspect ratio, margin and rounding of release 1.0. The
spare stage places its clusters on the grid of `Spare cells (release 1.3)`_ over that core, so the floorplan
counts them on the same grid and sizes the core again until the count holds still (two rounds). The first
synthesis of the derivative gives 48,230 cells, 10,331 of them flops (run r20).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - standard cells
     - 8,180.5 um2
     - synthesized cells, each DFFHQN counted as the SDFH that replaces it
   * - spares
     - 115.5 um2
     - 60 clusters of 1.925 um2 (13 spares and two ties)
   * - SRAMs
     - 3,394.2 um2
     - one 8.36 x 42 um, one 8.36 x 28 um and four 16.72 x 42 um
   * - core
     - 190.51 x 118.26 um
     - 22,530 um2, 51.9% utilization
   * - margin
     - 1.08 um
     - as in release 1.0
   * - die
     - 192.67 x 120.42 um
     - 23,201.6 um2, aspect 1.600; 10.0% under release 1.0's 25,766 um2 and under the ceiling of 24,300 um2

The die is the sign-off goal ``die_area_um2`` of 23,201 to 23,202 um2 in ``signoff/shale_blc_cover.toml``.

Floorplan. The six SRAMs stand along the south edge in release 1.0's order: the row accumulator and the window
at the west end, then two back-to-back grid pairs, with four 10 um channels. The band, its last channel included, ends
124.7 um from the die's west edge, so the rows east of it are about 67 um wide. Pins keep release 1.0's
edges and, on each edge, release 1.0's order: each pin's place along its edge is scaled to the derivative's
edge and taken to the nearest free track past the pin before it (``PIN_ORDER_FROM``). The supply grid follows
release 1.0's rules: M9 straps 1.6 um wide, VSS at x = 3.076 + 8k um for k = 0 to 23 and VDD at 7.076 + 8k um
for k = 0 to 22, fed at both ends by the parent, and M8 straps over the SRAMs' supply pins. These strap places are part of
the derivative's interface and are the feed points of its sign-off (written by ``flow/power_sources.py``).

Spares. The mix of release 1.3 on a triangular grid of covering radius 13 um: at release 1.3's 12 um, the
smaller die, whose SRAM band leaves more keep-out edges, took 68 clusters (19 at the edges) and 1.65% of the
placed cells, over the 1.5% of release 1.3's population. At 13 um the population is 60 clusters (45 on the grid
and 15 at the edges), 780 spares and 120 ties, 1.45% of the placed cells, and every judged cell lies within
12.6 um of a cluster (run r20).

Tree. The tree target of releases 1.2 and 1.3 stands, since the cover pipe's scaler and compressor are copies
of the primary pipe's: the mean clock arrival at the registers within 5 ps of 231.6, 171.2 and 137.7 ps at SS,
TT and FF, the sign-off goal on ``clock_latency_ns`` of 0.2266 to 0.2366 ns, insertion at most 350 ps and skew
at most 80 ps at SS. The smaller die gives a shorter tree: 226.3 ps at SS at the registers with release 1.0's
flow. A trunk buffer at the ``clk`` pin, the finest step of release 1.3's trunk, adds about 9.5 ps: in the first
layout it left the mean at 235.7 ps in the project's check and 237.0 ps in the sign-off, over the goal's
236.6 ps. The routed stage therefore sets the cell of the tree's root buffer instead (``CLOCK_ROOT_CELL``), with no
trunk. Exchanging the root cell moves its pins, so the ``clk`` net and the root's output net are routed again,
which adds about 4.7 ps to what the stage reads before the routing. The cells tried on the derivative's routed
database, each carried to the final layout (run r20), gave at SS:

.. list-table::
   :header-rows: 1

   * - root cell
     - mean arrival at the registers, final layout (ps)
   * - BUFx16f (the tree builder's)
     - 226.3
   * - BUFx12f
     - 230.9
   * - BUFx24
     - 234.6
   * - BUFx10
     - 237.1
   * - BUFx12
     - 237.4
   * - BUFx8
     - 244.0

The derivative takes BUFx12f: 230.9, 170.4 and 136.6 ps at SS, TT and FF. In the first layout the delay buffers
that bring ``ring_clk`` up to ``clk`` also took it to 243.8 ps, 10 ps past ``clk``, and the sign-off's
``clock_latency_ns``, the later of the two clocks' means, read 243.7 ps. A delay buffer that takes ``ring_clk``
past the mean of ``clk`` is now taken out again, which leaves ``ring_clk`` at 219.7 ps at the tree stage. No earlier
release's tree changes, since in none of them did ``ring_clk`` pass ``clk``.

Budgets. Four SRAMs draw 4 mW less than six for static drop. The standard cells are packed a little tighter than
in release 1.0, because the channels shrink less than the die. The power ratios, the gated-flop share and the
SLVT share are measured again on the routed derivative.

Grid read order
---------------

Every pixel of a frame takes its gain from the complete grid of the frame before, whatever the frame's line
lengths. From releases 1.3.2 and 1.4.1 on, a window load (a frame's first window, the next line's window or a
column refill) reads a cell of the grid that the filter is still writing only once the filter has written that
cell, and ``s_axis_tready`` stays low while such a read waits. Release 1.3.2 is the function of release 1.3.1
with this order, laid out afresh with spare cells in its base, pin for pin a drop-in for releases 1.2 to 1.3.1.
Release 1.4.1 is the derivative 1.4 with this order. Releases 1.3.3 and 1.4.2 keep it and add the window hold of
`Window rows`_. Every other target stands as for the release it follows.

Hazard. At the end of a frame the filter still has the last three grid rows to filter, because row i waits for
row i + 2, and it takes 25 cycles a cell. The next frame's first lines are corrected from the rows before
them, which are complete. Lines of at least 128 pixels reach a row of that tail only after the filter has
written it, but lines of one pixel, which the window loads limit to one every 22 cycles, can reach it first:
at five grid rows and 45 columns, from line 49 (four taps), about 1,100 cycles after the last pixel of the
frame before, while the first words of grid row 3 are final about 1,200 cycles after it. Until then a word
holds an older frame's cells or the zeros of a row's early write. Releases 1.0 to 1.3.1 and 1.4 have no read
order and read such words.

Logic. The filter keeps a pointer to the first cell that is not yet in the grid store (``gs_written_addr``,
``gs_written_macro`` and ``gs_written_slot``). At every word write it takes the pack pointer, which counts
the early writes at the end of a row as well as the full words. While the filter is busy (``gs_wr_open``),
the grid store refuses a read of the filter's grid at or past that pointer, as it refuses a read that meets
a write, and the request stays until it is granted. A refused read sets ``gs_rd_wait`` for the next cycle,
and frame control then holds ``s_axis_tready`` low within a line as well as after it. A column refill has 32
pixels until its column is needed, and the hold stops the stream two cycles after a refusal, so no pixel
overtakes its refill. The RTL changes are ``order/01_grid_reads.patch`` for the block and
``cover/03_grid_reads.patch`` for the derivative, whose macro index is one bit.

Figures. The filter writes the last cell of a grid at most 75 C + 47 cycles after the frame's last pixel, where C
is the number of grid columns: 75 C + 40 cycles unless the last grid column is 4 or 8 pixels wide, 75 C + 47 when
it is 4 pixels wide and 75 C + 43 when it is 8. That is 3,415 cycles at 45 columns and 2,590 at the derivative's 34
(runs r22 and r25). A well-formed frame never waits: its first window reads grid rows 0 and 1, which are written
before its gap, and its lines reach the tail rows thousands of cycles after the filter has written them. Its
latency stays 18 cycles, its gap at most 32 cycles and its rate one pixel a cycle. In releases 1.3.2 and 1.4.1,
after a well-formed frame of 1440 x 160 (five grid rows), lines of one pixel wait up to 517 cycles at four taps and
611 at three, and after one of 1056 x 160 on the derivative (33 columns) up to 85 and 24 cycles. At 1440 x 164 and
1440 x 192 (six and seven grid rows) they reach each tail row after the filter has written it and wait at most 22
cycles, as after any short line. In releases 1.3.3 and 1.4.2 line 31 of such a frame waits for the whole tail
(`Window rows`_), and every later line then finds its cells written.

Layout. Releases 1.3.2 and 1.4.1, and releases 1.3.3 and 1.4.2 after them, are laid out afresh by the flow of
release 1.3, each on the die and pins of the release it replaces, so the abstract is unchanged byte for byte:
releases 1.3.2 and 1.3.3 take those of release 1.1, as 1.2 to 1.3.1 did, and releases 1.4.1 and 1.4.2 those of
release 1.4, whose floorplan the build makes again from 1.4's own synthesis (``build/cover/base``). All four
meet the tree target of releases 1.2 and 1.3 with a common trunk of one buffer at the root buffer of ``clk``
(``CLOCK_TRUNK_AT=root``). There the trunk's new wires are short, so the routed stage's reading of the mean,
taken before they are routed, holds for the final layout (to 1.5 ps in run r22). A trunk at the pin, as in
release 1.3, adds the long wire down to the root, which that reading misses.

Derivative. Release 1.4.2's views are checked against release 1.3.3's, since the chip takes those two
macros, and no name in them is that of another object there.

Window rows
-----------

A frame's grid is complete only once the filter's tail has read the last grid rows of that frame from the window
memory. In releases 1.3.3 and 1.4.2 a line that completes a grid row (y mod 32 = 31, or the frame's last line)
waits while the filter is still on the frame before: ``s_axis_tready`` stays low before its first pixel until the
filter has written the last cell of that frame's grid. The hold lets such a line start at most 75 C + 49 cycles
after the last pixel of the frame before, where C is the number of grid columns (3,424 cycles at 45 columns). The
line still waits for its window after a short line (`Upsampler window`_), which on a narrow panel can end later
than the hold. Release 1.3.3 is release 1.3.2 with this hold, and release 1.4.2 is release 1.4.1 with it. Every
other target stands as for the release it follows.

Hazard. The filter's tail filters grid rows R - 3 to R - 1 of a frame of R grid rows, and its taps read rows
R - 5 to R - 1, five of the eight rows that the window memory holds. The next frame's grid row i goes to the
words of row i % 8, so one of its first four grid rows always shares words with a row that the tail reads. Only
the pixels of a line that completes a grid row lead to a window write. In a well-formed frame that line comes
31 lines of at least 128 pixels after the first, long after the tail, but a frame of short lines reaches it
sooner: with lines 0 to 30 of one pixel and a full line 31, grid row 0 is written from about 900 cycles after
the frame starts. Without the hold the tail's last rows are then filtered in part from the next frame's cells,
and that frame is corrected from them. Whether a write comes before a read of the same words depends on the
timing: after a frame of 1440 x 288 (R = 9) the frame of short lines goes wrong from line 177, and after one of
1440 x 416 or 1440 x 512 it does not. Releases 1.0 to 1.3.2, 1.4 and 1.4.1 have no such hold.

Logic. The filter raises ``flt_tail`` while a frame that started during the filtering of the one before waits
for its turn, and lowers it in the cycle after its last grid write of the frame before, when it starts the
waiting frame. While ``flt_tail`` is high, frame control stops the stream at the last pixel of the line before
a line that completes a grid row (``fc_last_stop``) and keeps it stopped between lines (``fc_line_ok``).
``flt_tail`` rises only at the first pixel of a frame, so no such line is under way when it rises, and no
window write of the next frame comes before the tail's last read. The grid read order stays. Of the filter's
inputs, the tail shares only the window memory and the grid store with the next frame: its configuration is
copied when it starts, and its row count of the frame before is ``ds_prev_done``. The RTL changes are
``order/03_window_rows.patch`` for the block and ``cover/05_window_rows.patch`` for the derivative.

Figures. A well-formed frame never waits: its line 31 comes at least 31 W cycles after its first pixel, while the
tail ends at most 75 C + 47 cycles after the last pixel of the frame before, which is less for every panel width.
Its latency stays 18 cycles, its gap at most 32 cycles and its rate one pixel a cycle. After a well-formed frame of
1440 x 288, line 31 of a frame of short lines starts 3,417 cycles after the frame's last pixel at four and at three
taps, and after one of 1056 x 288 on the derivative 2,517 cycles after it. The wait after line 30 is then 2,733
cycles (2,827 at three taps) on release 1.3.3 and 1,833 (1,927) on release 1.4.2 (run r24). The frames of one-pixel
lines of run ``grid_tail`` wait as long, since their line 31 also completes a grid row. Over every panel width at
160 lines, and at 164 to 400 lines and at 3,200 (2,432 on the derivative) for a few widths, a held line 31 started
two cycles after the filter's last grid write, at most 75 C + 49 cycles after the last pixel of the frame before,
at four and at three taps on both macros. On panels of at most 256 pixels (224 at three taps) the hold had ended
before line 30 did, and line 31 started 22 cycles (19 at three taps) after line 30, when its window was loaded (run
r25).
