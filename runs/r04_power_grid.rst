r04: power grid
===============

The power grid was rebuilt to clear the two grid faults of r03, the static drop at the window memory and the
M7 width rule at the via stacks. The layout was made again from the floorplan with ``make final`` (2.5 minutes)
and judged by the sign-off groups that the grid touches. The RTL and the netlist are those of r03.

Cause
-----

The stacks from the M2 rails and from the SRAM pins to the 1.6 um M9 straps were as wide as the straps on
every layer, so each left an M7 pad 1.5 um wide across a layer whose limit is 0.64 um (M7.W.2).

The window memory (``u_window.u_mem``, 8.36 x 28 um) draws 7.8 mW, the most current per area of the eight SRAMs.
The sign-off solver feeds an SRAM's current into the middle of each M4 supply pin. A VDD strap crossed the
window memory near its middle, but the VSS straps crossed it only 3.5 um from its middle and at its west edge,
where the stacks were dropped (PDN-0195). The VSS current therefore ran 3 um along each 96 nm pin, at about 5 ohm
per um, and then down a single M9 strap to the feed points at the south edge.

Fix
---

The stacks keep their full width on every layer but M7. V6 and V7 are split into single cuts on every fourth M7
track, each with a 32 nm pad, and the one-cut M5 to M6 via that the kit generates for a stack is replaced by an
array of its fixed via. The M9 straps keep their places and widths, since the parent feeds each of them at
both ends.

Each SRAM has a grid of its own with an M8 strap over every M4 supply pin, joined to the pin by stacks along
its whole length and to every M9 strap of its net that crosses it. The straps are 0.24 um wide on the grid
SRAMs and the row accumulator and 0.48 um wide on the window memory. The first layout left 62 router
violations on V8 and M8 at the east side of ``u_grid_store.grid[1].bank[0]``. There the SRAM's M8 straps ran
out to the far edge of an M9 strap that crosses the SRAM's side and met the stacks from the rails in the pin
channel. The rows now keep 1.62 um, a strap's width and a little more, from the sides of every SRAM (1.08 um
before), and the router ended with no violation.

Results
-------

The report lines of the three runs (``--only drc``, ``--only grid,macros,routing,power,ir`` and
``--only slack,clocks,electrical``)::

    FAIL  drc          3 of 4 items passed, 534 s
            fail pending/rule/M7.W.2: nothing fails under the pending row shale_blc:drc:rule/M7.W.2: remove the row
    PASS  routing      6 of 6 items passed, 832 s
    FAIL  ir           2 of 4 items passed, 1214 s
            fail pending/drop/VSS: nothing fails under the pending row shale_blc:ir:drop/VSS: remove the row
            fail pending/drop/VDD: nothing fails under the pending row shale_blc:ir:drop/VDD: remove the row
    FAIL  electrical   12 of 13 items passed, 264 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tvalid
    PASS  slack        36 of 36 items passed, 265 s
    PASS  clocks       16 of 16 items passed, 570 s

and the two drop items of ``report.json``::

    drop/VDD  1.4397 % (at most 2.5), 10.1 mV at u_window.u_mem (23.62, 15.024)
    drop/VSS  1.168 % (at most 2.5), 8.18 mV at u_upsample.u_divide.stage[4].carry.divisor_next[19]$_DFF_P_ (201.177, 52.38)

In drc and ir only the pending rows of the cleared faults failed, and those rows are removed.

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r04
   * - VSS drop, worst
     - 8.74% (61.2 mV), window memory
     - 1.17% (8.2 mV), a flop at the east edge
   * - VSS drop at the window memory
     - 61.2 mV
     - 6.5 mV
   * - VDD drop, worst
     - 3.41% (23.9 mV), window memory
     - 1.44% (10.1 mV), window memory
   * - M7.W.2 markers
     - 2,656
     - 0
   * - DRC markers in rules that stock blocks break
     - 149,533
     - 144,914
   * - router violations
     - 0
     - 0
   * - setup slack, func at SS
     - +55.8 ps
     - +33.4 ps
   * - hold slack, worst (FF)
     - +9.0 ps
     - +13.1 ps
   * - insertion delay and skew of clk at SS (``make check-clock``)
     - 232.9 ps, 31.5 ps
     - 247.2 ps, 29.2 ps

The deck ran on 55 of the 273 windows of 10 um, several of them in the SRAM band. Power stayed at 61.9 mW.
The runs took 9, 20 and 10 minutes at eight threads (drc, the grid and drop groups, and timing).

The timing groups were run on the same layout, since the rows moved. Slack and clocks passed, and the closest
setup path is now a row accumulator input (``wd_in[15]``). The electrical group failed on one item that the
grid did not cause: the input ``s_axis_tvalid`` now drives a gate with no buffer between (``port_buffers``).
The flow inserts no port buffers, and in r03 a hold buffer happened to stand on that net. The miss is listed in
``signoff/pending``.

Away from the SRAMs the drop is set by the M9 straps, and the solver meshes a strap with as many node rows
as the widest via arrays on it. In a trial on the r03 layout with stacks four cuts wide, before the
cuts were split, the cells halfway up the die read 2.3% on VSS, against 1.2% now, with the same straps.

Not run
-------

The whole sign-off run and the record, lvs, the equivalence proof, and the own checks other than
``make check-floorplan`` and ``make check-clock``, which passed.
