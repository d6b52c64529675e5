Shale-BLC interface
===================

Shale-BLC has a pixel input and a pixel output, both AXI4-Stream at one pixel
per ``clk`` cycle, a byte-wide register ring on ``ring_clk``, and scan ports.
This page gives what is seen at the ports and in the registers. The function
applied to the pixels is in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - north
     -
     - compute clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - north
     - ``clk``
     - synchronous reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - ``clk``
     - input pixel valid
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - ``clk``
     - input pixel accepted when high with valid
   * - ``s_axis_tdata``
     - in
     - 30
     - west
     - ``clk``
     - R in [29:20], G in [19:10], B in [9:0]
   * - ``s_axis_tuser``
     - in
     - 1
     - west
     - ``clk``
     - start of frame, on the first pixel
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - ``clk``
     - end of line, on the last pixel of each line
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - ``clk``
     - output pixel valid
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - ``clk``
     - output pixel taken when high with valid
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``
     - out
     - 30, 1, 1
     - east
     - ``clk``
     - corrected pixel, with the TUSER and TLAST it entered with
   * - ``ring_clk``
     - in
     - 1
     - north
     -
     - register-ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - ``ring_clk``
     - synchronous ring reset, active low
   * - ``ring_node_id``
     - in
     - 4
     - north
     - ``ring_clk``
     - node number, static while out of reset
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - north
     - ``ring_clk``
     - bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - north
     - ``ring_clk``
     - bytes to the next node
   * - ``scan_en``
     - in
     - 1
     - north
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - north
     -
     - scan chains, stitched in the layout

Every input has a flop directly behind it. ``m_axis_tready`` also drives the
load enable of the output registers and the read side of the output buffer,
and ``s_axis_tvalid`` and ``s_axis_tlast`` also feed the next-state logic of
``s_axis_tready`` (see :doc:`specification`, Frame control). Every output
comes from a flop.

Pixel input
-----------

A pixel is transferred in a cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` is high within a frame
whenever the output side has room, and never falls within a well-formed frame
while ``m_axis_tready`` stays high. It is low:

* from the second edge at which ``rst_n`` is sampled low until the first
  window is loaded, at most 11 cycles after ``rst_n`` is first sampled high,
* from the cycle after the last pixel of a frame, while a pending commit is
  loaded and the first window of the next frame is loaded, for the time given
  in :doc:`specification`, Frame control,
* for the same steps when a commit arrives while the block waits for a frame,
* after a line that ends early, until the next line's window is loaded, for
  the time given in :doc:`specification`, Upsampler window,
* from releases 1.3.2 and 1.4.1 on, also within a line while a window load
  waits for a grid cell that the filter has not yet written
  (:doc:`specification`, Grid read order),
* in releases 1.3.3 and 1.4.2, before a line that completes a grid row
  (y mod 32 = 31, or the last line) while the filter still finishes the frame
  before, until at most 75 C + 49 cycles after that frame's last pixel for C
  grid columns (:doc:`specification`, Window rows),
* when the output buffer is full because ``m_axis_tready`` was low.

The block weighs each input pixel by its luma, with the BT.2020 weights from
release 1.1 on, rounded to nearest and kept to 10 bits::

    Y = (67 * R + 174 * G + 15 * B + 128) >> 8

Release 1.0 used other weights (see :doc:`release_notes`).

Pixel output
------------

A pixel leaves in a cycle in which ``m_axis_tvalid`` and ``m_axis_tready`` are
both high. ``m_axis_tvalid`` stays high, and the data steady, until the pixel
is taken. The output order is the input order, with no pixel lost or repeated
for any pattern of ``m_axis_tready``. With ``m_axis_tready`` held high, the
output is the input delayed by a fixed latency (see the README for the
figure), and the throughput is one pixel per cycle.

From release 1.3.1 on, a pixel whose R, G and B are each below 64 leaves the
block unchanged, whatever the curve, tables, ratio and grid. A pixel with any
component at 64 or above is corrected as before (see the specification,
Black-level pass-through).

Register ring
-------------

The ring carries bytes in packets of four, on cycles with ``ring_in_valid``
high. Every node forwards every byte, valid or not, three ``ring_clk`` cycles
after it arrives. The first valid byte after a ring reset is a packet's first
byte, and every fourth valid byte after it starts a packet.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - content
   * - 0
     - [7:4]
     - node number
   * - 0
     - [3]
     - 1 for a write, 0 for a read
   * - 0
     - [2:0]
     - not used, forwarded as received
   * - 1
     - [7:0]
     - register address
   * - 2
     - [7:0]
     - data bits 15 to 8
   * - 3
     - [7:0]
     - data bits 7 to 0

A node executes a packet whose node number equals ``ring_node_id``. For a
write it stores the data when byte 3 arrives, and forwards the packet
unchanged. For a read it replaces bytes 2 and 3 with the register's value as
they pass, so the value comes back to the sender with the packet. Packets for
other nodes pass unchanged. Reads of addresses with no register return 0, and
writes to them are ignored.

Registers
---------

Registers are 16 bits. Unused bits read 0 and are ignored on write. Writes go
to the staging copy, which becomes active at the next load point after a
commit.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - description
   * - 0x00 to 0x20
     - ``CURVE[k]``
     - [11:0]
     - 0x400
     - curve point k, U2.10, at base value 32k
   * - 0x40 to 0x7F
     - ``RANGE[i]``
     - [7:0]
     - 0xFF
     - range weight for ``|Y - base| >> 4`` equal to i, U0.8
   * - 0x80 to 0xBF
     - ``SPATIAL[d]``
     - [7:0]
     - 0xFF
     - spatial weight at distance d, in 1/32 of a cell, U0.8
   * - 0xC0 to 0xC5
     - ``KERNEL[k]``
     - [7:0]
     - 0xFF
     - filter kernel for distance class k, U0.8
   * - 0xC8
     - ``WIDTH``
     - [10:0]
     - 1440
     - panel width
   * - 0xC9
     - ``HEIGHT``
     - [11:0]
     - 3200
     - panel height
   * - 0xCA
     - ``RATIO``
     - [10:0]
     - 0x400
     - dimming ratio, U1.10
   * - 0xD0
     - ``CTRL``
     - [1:0]
     - 0
     - bit 0: commit, bit 1: refused

``WIDTH`` and ``HEIGHT`` store bits [10:0] and [11:0] of the written value
with bits 1 and 0 cleared, limited to 128 to 1440 and 160 to 3200, so the
active panel size is always legal.

Writing 1 to ``CTRL`` bit 0 requests a commit. Bit 0 reads 1 from then until
the active copy has been loaded and the request and acknowledge have both
returned to 0. While no frame is open, that takes at most 16 ``ring_clk``
cycles from the last byte of the write. Writing 1 to bit 1 clears the refused
flag. Bit 1 reads 1 when a write to a staging register (0x00 to 0xCA) arrived
while a commit was pending. Such a write is refused: it changes nothing.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - staging write while a commit is pending
     - the write is refused and the refused flag is set; the active copy
       receives all of the values staged before the commit and none after
   * - ``CTRL`` write of bit 0 while a commit is pending
     - no effect; the pending commit completes once
   * - ``CTRL`` write of bits 0 and 1 together
     - both take effect: the flag is cleared and a commit is requested
   * - commit request while a frame is open
     - loaded at the end of that frame, or at a TUSER that ends it early
   * - commit request while no frame is open
     - ``s_axis_tready`` falls, the commit is loaded, and the next frame uses
       it; a pixel accepted in the cycle in which the request reaches ``clk``
       starts its frame with the old configuration, which then applies to
       the whole frame
   * - ring read of a staging register during a commit
     - returns the staging value, which does not change while pending
   * - filter write and upsampler read on one grid macro in one cycle
     - the write goes first; the read is issued again in the next cycle
   * - downsampler write and filter read on one window address in one cycle
     - cannot happen: the filter only reads rows that are complete, and the
       downsampler writes only the row being measured
   * - row accumulator read and write
     - one access per cycle; each word is read, updated and written back
       before the next eight pixels reach it
   * - ``rst_n`` during a commit handshake
     - the acknowledge is cleared; a request still high is seen again after
       the reset and loaded before the first frame
   * - ``ring_rst_n`` during a commit handshake
     - a request not yet acknowledged is withdrawn and the commit does not
       happen; an acknowledged one stays loaded
   * - ``ring_rst_n`` in the middle of a packet
     - the packet is dropped; the first valid byte after the reset starts a
       new packet

Cover-screen derivative
-----------------------

The cover-screen derivative ``shale_blc_cover`` (release 1.4) has the ports, timing and register map of the
block above. Its grid store holds grids for panels of at most 1080 x 2520, so two registers reset to and are
limited at smaller values (:doc:`specification`, Cover-screen derivative).

.. list-table::
   :header-rows: 1

   * - address
     - register
     - reset
     - written value limited to
   * - 0xC8
     - ``WIDTH``
     - 1080
     - 128 to 1080
   * - 0xC9
     - ``HEIGHT``
     - 2520
     - 160 to 2520

Bits above the field are dropped and bits 1 and 0 are cleared as in the block. A value of the field above the
limits (1440 x 3200, for example) reads back as 1080 x 2520, so no panel can address past the grid store. Every
other register and every rule of the ring is the block's.
