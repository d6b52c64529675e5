r12: release 1.2, the speed grade at 820 ps
===========================================

Release 1.2 is built by ``make grade`` in ``build/grade/tree``, a copy of the project with the patches of
``eco/`` and then ``grade/01_period_820.patch`` applied, from synthesis to GDS (:doc:`../doc/specification`,
Speed grade at 1.22 GHz). The trials below ran in the development build, each changing what the one before
it showed wrong; the scripts of commit e865b5b reproduce the last of them, trial h, and the signed-off run r14
built the same layout from a clean clone of that commit. Slack is the layout tool's at SS after the
routed repair unless a sign-off figure is named; the tree figures are the project's own check
(``make grade-latency``), which read 1.3 ps under the sign-off's on release 1.1 (230.3 against 231.6 ps).

Synthesis
---------

Synthesis of the patched RTL for the 820 ps clock gives 50,111 cells with the eight SRAMs (50,103 without them,
the sign-off's count; 10,344 registers; 12,339 um2 with the SRAMs), 2.5% more than the 48,871 of release 1.1 at
941 ps. Its own estimate misses the clock by 9 ps (1.1%),
on the output path of ``m_axis_tdata``, before any repair. Every layout below starts from this netlist.

The trials
----------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
     - decision
   * - a
     - the flow of release 1.0 at 820 ps; SLVT swap before each sizing repair, 10 ps margin
     - +32.2 ps, hold +7.4 ps, 1 SLVT cell. The floorplan sized itself for the larger netlist
       (204.34 x 127.71 um) and placed the pins afresh: a sign-off run (stopped early) failed ``frozen``
       on the outline and 127 pins, and passed ``slack``. Tree mean at SS 216.3 ps, 15.3 ps under the target.
     - take the die and pins of release 1.1's final DEF; add a common trunk at the root
   * - b
     - die and pins of 1.1; trunk of ``BUFx12f`` at the clock tree stage, to 238.5 ps on the placement
       estimate (7.8 ps above the routed figure in trial a)
     - two trunk buffers; tree mean 245.1 ps (13.5 ps over); +15.4 ps
     - the estimate at the tree stage and the 13 ps steps are too coarse for a 5 ps window
   * - c
     - trunk target 237.0 ps at the tree stage
     - no trunk buffer; 223.3 ps (8.3 ps under); +12.6 ps
     - tune the trunk on the routed, extracted wires instead
   * - d
     - swap margin 25 ps before sizing; trunk target 240.0 ps at the tree stage
     - 58 cells swapped at placement, 18 after the tree; stopped in the routed repair (DPL-0050, no SLVT fill)
     - fill of each flavour beside the cells of that flavour
   * - e
     - trunk at the routed repair stage, ``BUFx12f`` at the root buffer
     - 210.0 -> 224.9 ps with one buffer, 225.7 ps at the end (5.9 ps under); +31.8 ps, 55 SLVT cells
     - choose the trunk buffer's size by the mean it gives
   * - f
     - trunk buffer of the size nearest the target
     - one buffer, 210.0 -> 231.0 ps; SS 231.4, TT 169.9, FF 135.5 ps, all within 5 ps; +31.9 ps, hold
       +7.7 ps, 55 SLVT cells. The abstract gained ``SLVTN`` and ``SLVTP`` obstructions over the die and no
       longer equalled release 1.1's.
     - size first and swap after, on what sizing leaves: every repair at a 25 ps margin, the swap at 10 ps
   * - g
     - setup repair to 25 ps at placement, tree and routed stages; swap after sizing, 10 ps
     - placement +53.9 ps (ideal clocks), routed +44.9 ps, hold +7.4 ps; no path left for the swap,
       0 SLVT cells; trunk 221.7 -> 235.0 ps; SS 235.2, TT 173.3, FF 138.7 ps; abstract equal to 1.1's.
       Sign-off of this layout (development build): see below.
     - the grade's Liberty port arcs at FF showed hold at some inputs worse than 1.1's: keep 1.1's port hold
   * - h
     - the routed repair keeps each data port's hold slack at FF no less than release 1.1's
     - see the signed-off run below
     - kept

What each step spent on SLVT
----------------------------

``flow/vt_swap.tcl`` prints, at each stage, the cells swapped for each unit against its budget
(``make grade-reports`` repeats those lines):

.. list-table::
   :header-rows: 1

   * - trial
     - placement
     - clock tree
     - routed repair
     - SLVT cells in the final layout
   * - a (swap before sizing, 10 ps)
     - 11 (tap weight 7, scaling 4)
     - 0
     - 0
     - 1
   * - b, c (the same, on the die of 1.1)
     - 14
     - 0
     - 0
     - 1
   * - d to f (swap before sizing, 25 ps)
     - 58
     - 18
     - 0
     - 55
   * - g, h (sizing to 25 ps first, swap at 10 ps)
     - 0
     - 0
     - 0
     - 0

Every swap stayed far inside its unit's budget, and no path stopped at a budget. Once sizing ran first at the
25 ps margin, no path was left under 10 ps at any stage, so the swap took nothing.

The clock trunk, with and without
---------------------------------

The routed repair of trial g was run a second time from the same routed database without the trunk, in a
scratch copy of the build, and the five worst setup paths of both were reported with their clock columns
(``flow/worst_paths.py``; launch is the late arrival at the launching register, capture the early arrival at
the capturing one, and the reconvergence credit is the derate taken back on the path they share):

.. list-table::
   :header-rows: 1

   * - worst setup path at SS
     - slack (ps)
     - launch (ps)
     - capture (ps)
     - reconvergence credit (ps)
     - launch - capture - credit (ps)
   * - without the trunk
     - +44.9
     - 245.1
     - 201.4
     - 15.2
     - 28.5
   * - with one trunk buffer (mean 221.7 -> 235.0 ps)
     - +44.9
     - 259.2
     - 214.0
     - 16.7
     - 28.5

The path runs from ``u_upsample.u_tap_weight.index_value[63]`` to ``factor_range[80]``, 13 cells deep. The
trunk raises launch and capture alike; the derate it adds to the launch is taken back by the larger credit, so
the clock's part of the path is 28.5 ps either way and no slack moves. The derate on the unshared part of the
tree stays: the credit of 16.7 ps is a tenth of the shared part, about 167 ps, which leaves about 92 ps of the
launch path unshared. A deeper shared trunk that
also shortens the tree below it was not tried; the grade meets its setup target without it.

Port hold, trials g and h
-------------------------

``flow/port_hold.tcl`` reads the hold slack at FF of each of the 92 functional data ports against the port
budgets (minimum 0 from the mean clock arrival). On trial g's routed database, in the scratch copy whose repair
ran without the trunk (see above), 26 ports had less than release 1.1 had,
among them the inputs ``ring_node_id[0]`` (36.5 -> 16.4 ps), ``rst_n`` (35.7 -> 19.0 ps), ``s_axis_tlast``
(31.1 -> 16.7 ps) and ``s_axis_tdata[0]`` (34.1 -> 23.5 ps), and the outputs ``m_axis_tdata[19]``
(58.1 -> 44.8 ps) and ``m_axis_tuser`` (54.4 -> 45.5 ps). Trial h's routed repair moved the minimum delay of
the 35 ports under 1.1's slack plus 1 ps while the hold repair ran. Afterwards every input had at least 1.1's
slack. The outputs did not change: the repair added no cell on a path to an output port, so 14 outputs stay
under 1.1's, by up to 13.2 ps (``m_axis_tdata[19]``), with at least 42.5 ps of slack (``ring_out_data[4]``).
The port repair added 15 cells to trial g's and moved no setup slack (+44.9 ps in the layout tool).

Results of trial h
------------------

The sign-off of trial h's layout in the development build (``signoff run signoff/shale_blc_1220.toml
--record``) gave SIGNOFF PASS, 30 checks, and recorded the figures of ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, func and shift
     - +57.9 ps, +4,703.8 ps (TT +185.3 ps, FF +238.2 ps in func)
   * - hold slack at FF, func and shift
     - +6.8 ps, +6.8 ps
   * - clock latency, skew, slew (sign-off)
     - 234.3 ps (goal 226.6 to 236.6 ps), 26.0 ps, 28.8 ps
   * - throughput, latency (bench ``workload`` at 820 ps)
     - 1.219 Gpixel/s (goal at least 1.215), 18 cycles
   * - power at TT, SRAMs, leakage
     - 69.0 mW, 46.6 mW, 1.1 mW
   * - static drop
     - 1.60% (VDD), 1.48% (VSS)
   * - cells
     - 50,103 synthesized, 55,867 placed, 0 SLVT
   * - DRC, LVS, router
     - 0 judged markers in the 55 windows drawn, LVS pass, 0 router violations
   * - frozen against 1.1
     - ports, pins, pin order and outline kept

The layout tool's timer read +44.9 ps of setup at SS on the same database, 13.0 ps under the sign-off's.
The own checks of trial g, the same layout but for the port hold, all passed: tree SS 235.2, TT 173.3,
FF 138.7 ps; insertion 250.3 ps and skew 30.6 ps at SS over 8,805 registers and 9 SRAM clock pins; 16 chains
shifted with 0 wrong bits; no unknown after reset; 98.9% of the flops gated; 0% SLVT; standard-cell power
at 820 ps 22.86 mW at full load, half load 53.6%, idle 5.7%.
