Design review
=============

The plan was reviewed against the requirements before design work, by readers who had no part in it, and each
finding was worked through with a concrete failing case. A second review of the plan added the cases R2-1 to
R2-5, a reading of the first signed-off layout (r05) the cases R3-1 to R3-6, a reading of release 1.0 the
cases R4-1 to R4-3, a reading of release 1.1 the cases R5-1 to R5-5, and the review of the speed grade at
1.22 GHz (:doc:`specification`, Speed grade at 1.22 GHz) the cases G-1 to G-4, and the review of the spare
cells and the metal-only change (:doc:`specification`, Spare cells and Black-level pass-through) the cases
S-1 to S-4, and the review of the cover-screen derivative (:doc:`specification`, Cover-screen derivative) and of release
1.3.1's frozen layers the cases D-1 to D-5.
The table gives each finding, its fix and the test or run that covers it. Bench runs are named by their
``+test`` argument (see :doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - With ``m_axis_tready`` only registered, a transfer is seen a cycle late, so tready 0, 1, 1 repeats a
       pixel and 1, 0 drops one. A credit then circulates in latency + 2 cycles and a buffer of pipeline depth
       limits the rate to 0.95 to 1.00 Gpixel/s.
     - ``m_axis_tready`` drives the output load and the buffer read directly. Credits return through a
       registered copy of the transfer, and the buffer holds latency + 3 entries.
     - ``sink_random`` (lost and repeated pixels); ``workload`` (``FIGURE gpixels_per_s``)
   * - DR-2
     - high
     - A 128-line panel has four grid rows, so the first window of the next frame needs a cell that is filtered
       only after the last pixel, and either a stale cell is read or the rate falls.
     - Minimum height 160, five grid rows.
     - ``min_panel``: back-to-back 128 x 160 frames with a luma step, the gap measured
   * - DR-3
     - high
     - The last grid rows of a frame are filtered in the next frame, after the active copy has switched to the
       next frame's kernel, range table and size.
     - The filter takes its own copy when it starts a frame and holds it until the frame's last word.
     - ``config_change``: kernel, range table and size committed between back-to-back frames
   * - DR-4
     - high
     - Clock gates enabled only by valid or write strobes give no edge during a synchronous reset, so pointers,
       credits and counters keep unknown values after power-up.
     - Every clock gate is held open while its domain is in reset.
     - four-state reset simulation; ``clk_reset`` and ``ring_reset``
   * - DR-5
     - high
     - White text on a dark page reads the range table where a narrow kernel is zero on every tap, so the
       normalization divides by zero.
     - Range weights read as at least 1, tap weights are rounded up, and D = 0 gives a gain of 1.0.
     - ``text_extremes``: white on black and blue on white with a narrow range table
   * - DR-6
     - medium
     - The ring cannot stall, and a write during a pending commit either tears the loaded configuration or is
       lost silently.
     - Staging writes are refused while a commit is pending, and a sticky refused bit is set.
     - ``ring``: writes in every cycle of the pending window
   * - DR-7
     - high
     - A reset registered once lets ``s_axis_tready`` stay high in the cycle before the logic resets.
     - Two reset stages, the first for the port handshakes and the second for the logic.
     - ``clk_reset``, ``ring_reset``: reset in each cycle of a transfer
   * - DR-8
     - low
     - Curve point 3.0 with ratio 1.5 gives 4.0, which wraps to 0 in U2.10.
     - The scaled gain saturates to 0 and 4095.
     - ``text_extremes``: ratio 2047 with curve points 0 and 4095
   * - DR-9
     - low
     - A core sized on the first synthesis grows when the flops are swapped to scan flops, from 51.8% to about
       54.4%.
     - The core is sized with every flop counted as a scan flop.
     - floorplan check in CI on the placed design
   * - DR-10
     - not taken
     - The locked cell limit allows three times the planned size.
     - None. The limit is a ceiling, and the planned 50,000 cells set the tap count and the outline.
     - synthesis cell count in runs/
   * - DR-11
     - not taken
     - The locked limits have no bound on insertion delay and skew.
     - None. The sign-off command counts only the block's own registers, so the project's own script
       measures both at SS over every sink, SRAM clock pins included.
     - ``make check-clock`` on the final layout: 231.1 ps and 20.0 ps over every sink (runs/r05)
   * - R2-1
     - high
     - A commit made before the first frame after reset, or in vertical blanking after the gap, waited for a
       last line that a frame of another height never reaches, so it stayed pending and staging writes were
       refused for good.
     - A pending commit is loaded whenever no frame is open, including after reset and while waiting for a
       frame, and a TUSER that ends a frame early loads it too.
     - ``ring``: commit before the first frame with another height, commit in blanking
   * - R2-2
     - high
     - With ``s_axis_tready`` computed from registered inputs, the first pixel of a back-to-back next frame is
       accepted a cycle before the gap starts.
     - ``s_axis_tvalid`` and ``s_axis_tlast`` feed the next state of the ``s_axis_tready`` flop.
     - ``min_panel`` and ``config_change`` offer the next frame's first pixel in the cycle after the last one
   * - R2-3
     - high
     - The port flop passed the first byte after a ring reset to a parser still in reset, so the packet was
       misread.
     - Two ring input registers without reset, matching the reset stages; a node forwards in three cycles.
     - ``ring_reset``: a packet in the first cycle after the reset ends
   * - R2-4
     - high
     - After a size change the first frame read a grid packed for the old width.
     - A grid is valid only for a frame of the size it was measured at; otherwise the frame gets gain 1.0.
     - ``config_change``: the frame after a size change equals its input
   * - R2-5
     - high
     - At 128 x 160 the word that ends grid row 1 also holds row 2, which is filtered after the last pixel, so
       the next frame's first lines read a stale word.
     - The filter writes a partial word at the end of every grid row and writes it again when full.
     - ``min_panel``: 128 x 160 back to back, bit-exact
   * - R3-1
     - medium
     - The outline was fixed at RTL freeze, but no limit held it.
     - The locked limits carry a goal on ``die_area_um2`` of 25,700 to 25,800 um2.
     - sign-off ``lock`` and ``goals``; r08: 25,766 um2
   * - R3-2
     - medium
     - The timing repair after routing was a command of one layout tool inside the routing script, so it could
       neither restart alone nor run on another tool.
     - An ECO stage of its own in OpenROAD's commands, with its own database and make target (``eco``).
     - r06, r07 and r08: setup and hold before and after in the stage's log
   * - R3-3
     - low
     - The clock tree had no wire rule and the specification gave none for 1.06 GHz.
     - Double spacing on the root nets of both trees; trunk and leaves without a rule.
     - r06: insertion, skew, clock slew, overflow and router violations with no rule, root only and half
   * - R3-4
     - medium
     - 59,839 placed cells against 48,380 synthesized, with no account of the difference. Hold cells were 8,253,
       over half of them on scan paths.
     - Scan chains ordered by clock gate, the kit's delay cells free for hold, the hold margin carried as
       uncertainty, shift hold from ``ring_clk`` to ``clk`` left out as in functional mode.
     - ``make reports`` (cell breakdown); r06 and r08: 559 hold cells
   * - R3-5
     - medium
     - Setup slack at SS fell from +55.8 ps to +21.8 ps on a small placement change, with no record of the
       paths.
     - The five worst paths of each mode and check are reported with depth, cell, wire and clock time. The
       margin is set by logic depth and the clock derate, not by placement, and no constraint was changed.
     - ``make reports``; r06, r08: +43.2 ps
   * - R3-6
     - medium
     - Two mutant survivors, a grid macro's chip enable stuck at 1 and the lost reset of the filter's grid write
       enable, break rules that the specification did not state.
     - Both rules stated in the specification (Grid store) and checked at the grid macros' pins by the bench.
     - ``idle`` and ``clk_reset``; sign-off ``mutants``
   * - R4-1
     - low
     - The covered-by column of this table named five bench runs that do not exist.
     - Every run is named as ``design.json`` gives it, and each name was checked against it once.
     - this table
   * - R4-2
     - low
     - The runs table gave area as one mixed figure, with no unit or meaning in its header.
     - Standard-cell, SRAM, core and die areas in um2, each in a column of its own.
     - ``runs/runs.rst``
   * - R4-3
     - medium
     - The hand-off had no timing model for ``shift``, and no router had read the abstract, though an integrator
       routes to its pins first.
     - Shift-mode models at SS and FF, and a routing trial of an empty parent with both copies.
     - ``make views-shift-check`` (within 30 ps at SS and FF); ``make parent-route``: 254 of 254 pins routed,
       0 violations
   * - R5-1
     - low
     - The README and the release notes named the tags ``v1.0`` and ``v1.1``, which a fresh clone of the
       project does not have.
     - Releases are identified by commit: the commit of the signed-off run and the commit that records it.
     - README, release table; :doc:`release_notes`
   * - R5-2
     - low
     - The record of the ECO derived the bound of 490 rerouted nets as twice the cone's nets and leaves, which
       is 488; the sign-off gave 489, inside the bound only by its rounding.
     - The exact arithmetic of each bound, the figures known when it was set, and the 17.7 ps of setup at SS
       that the bound cost, in plain words. No goal changed.
     - run record r10
   * - R5-3
     - medium
     - ``make signoff`` printed an ECO cell breakdown that its own record called wrong (2,107 cells "removed
       by repair"), since the patched synthesis names its gates afresh.
     - Cells matched by instance name between the 1.0 and 1.1 final netlists: 143 removed, 159 added,
       0 resized, as the sign-off counts them; a netlist line that cannot be read stops the report.
     - ``make eco1-reports`` with its bad case ``eco1-cells-check``
   * - R5-4
     - low
     - The cone and repair stages of the ECO each defined the same procedures, so a fix to one could miss the
       other.
     - One sourced file, ``flow/eco_common.tcl``; the 1.1 final DEF stays byte-identical to run r10's.
     - ``make eco1`` from an empty build folder, compared with r10's DEF
   * - R5-5
     - medium
     - The sign-off's DRC draws 55 of the die's 273 windows, so a fault elsewhere is never seen.
     - Further draws with other seeds on the 1.1 and 1.2 layouts, each in a folder of its own, and the windows
       that they covered counted from their clips.
     - ``make drc-draws``, ``make drc-windows``; run record *DRC draws on releases 1.1 and 1.2*
   * - G-1
     - high
     - At 820 ps the worst paths of 1.0 and the luma cone of 1.1 miss by 83 to 98 ps; a failing path needs more
       than half its cells in SLVT, and SLVT alone on the tap-weight and sum cones would need about 15,500 cells
       against a cap of about 14,800.
     - The 1.1 database timed at 820 ps and counted by unit; a budget of SLVT cells for each unit, 11,000 in
       all; no unit needed re-pipelining. The grade is synthesized at 820 ps and repaired by sizing to a 25 ps
       margin; the swap, run after sizing, found no path to take.
     - ``make grade-survey`` (run record r11: 611 failing endpoints, 2,100 swaps reach -2.9 ps); the grade's
       own SLVT check (0%); bench ``workload`` at 820 ps (latency and throughput, sign-off goals)
   * - G-2
     - medium
     - Of the 33 to 37 ps by which the capture clock leads at the derates, only 0.5 to 15.6 ps is real skew; the
       rest is derate on the clock path that launch and capture do not share.
     - A common trunk at the root of ``clk``, which every register shares. Reconvergence credit takes back its
       derate, so it gains no setup; it serves the tree target (G-4). Balancing was not tried.
     - Worst-path reports of the grade with launch, capture and reconvergence columns, with and without the
       trunk (run record r12)
   * - G-3
     - medium
     - A throughput goal of 1.21 Gpixel/s is under the 1.2146 that 165 Hz needs.
     - The goal is at least 1.215 Gpixel/s.
     - ``[[goal]] bench_gpixels_per_s`` in ``signoff/shale_blc_1220.limits.toml``
   * - G-4
     - medium
     - A parent built for 1.1 keeps 5.7 ps of hold on the pixel inputs at FF; a faster tree breaks it, a slower
       one its setup on ``m_axis_tready``.
     - The grade's mean clock arrival at the registers within 5 ps of 1.1's at SS, TT and FF, set by the trunk
       on the routed wires.
     - Sign-off goal on ``clock_latency_ns``; ``make grade-latency`` at SS, TT and FF; the 1.2 Liberty port
       arcs against 1.1's (:doc:`integration`, Release 1.2)
   * - S-1
     - high
     - The change alters about 25 nets, and the bound on ``nets_rerouted`` counts only those. An incremental
       route that destroys them and runs the detailed router also moves neighbouring nets and the clock trunks,
       whatever their wire type or dont_touch, so the figure exceeds the bound and the moved trunks change
       insertion and skew, which the ``clock_tree`` keep item does not see.
     - The change's 25 nets are routed alone in a scratch session from the DEF, every other net, the clock
       nets included, made special with its present shapes; their wiring is spliced into the rewired DEF. The
       bound is 25, the nets whose pins the change alters, counted in the run record.
     - 1.3.1 sign-off: ``frozen`` and the ``nets_rerouted`` goal; ``make eco2-compare`` (every other net's
       wiring equals 1.3's); ``make eco2-masks`` (M1, M8, M9 and V8 unchanged); run record r17
   * - S-2
     - medium
     - Release 1.3 adds about 50 ungated sinks and a new tree, and the only tree goal was the mean at SS. A tree
       at 232.0 ps at SS and 143.5 ps at FF passes it, yet leaves a parent built for 1.1 with -0.1 ps of hold on
       the pixel inputs at FF.
     - The mean clock arrival within 5 ps of 1.1's at SS, TT and FF on both releases, besides the sign-off
       goal at SS. On 1.3 the trunk stands at the ``clk`` pin, since one at the root buffer left the sign-off's
       figure at 238.5 ps.
     - ``make spare-latency`` and the 1.3.1 checks' ``check-latency`` at SS, TT and FF; the sign-off goal on
       ``clock_latency_ns`` for 1.3 and 1.3.1
   * - S-3
     - medium
     - The 12-bit detect ORed into the select needs seven gates in three levels, about 100 to 125 ps with wire.
       Added after the select's last register it lands in the multiply stage, whose select fans out to every
       partial-product row, and misses by about 80 ps; registering only the detect adds a register that the RTL
       lacks, so equivalence fails.
     - The detect, ORed with the select of the stage before, drives the D input of the select's register in the
       divider's last stage; the RTL patch has the same form. The path has 525.3 ps of setup slack at SS in the
       layout tool (665.1 before).
     - 1.3.1 sign-off (setup at SS, ``equiv`` against the patched RTL); ``make eco2-equivalence``;
       ``make eco2-bench-black`` and ``eco2-bench-case``
   * - S-4
     - low
     - A distance check from each row to the nearest cluster passes a population in which one column of
       clusters could not be legalized over a dense array, leaving that logic 21 to 24 um from any spare.
     - The check measures from every placed standard cell to the nearest cluster's centre and fails above
       15 um. Cells inside the SRAM channels and halos, where no spare may stand, are counted apart and listed.
     - ``make spare-population`` (worst 11.8 um; the case with a cluster removed fails with 420 cells beyond
       15 um); the 343 channel cells beyond 15 um stay open
   * - D-1
     - none
     - The derivative is built from eco/ without grade/, so the 1.3.1 patch, written for the speed grade's
       pipeline, would not apply or would give another latency.
     - No fault: grade/ changes only the period in the constraints and the bench's design description, not the
       RTL, and every release has a latency of 18 cycles. The derivative leaves grade/ out for that reason, and
       takes eco/04 without its design-description hunk, which carries the 820 ps argument.
     - the derivative's copy builds (``make cover-tree``), and its bench reports 18 cycles (``workload``,
       ``largest_panel``, run r20)
   * - D-2
     - medium
     - With the cells growing 4.5% over the estimate, as release 1.0's did over its first estimate, the die
       derived at 52% comes to about 24,060 um2, over a ceiling of 24,000 um2, and the 52% rule and the locked
       ceiling then conflict.
     - The estimate uses release 1.0's real margin of 1.08 um (a die of about 193.3 x 120.8 um, 23,340 um2), and
       the locked ceiling is 24,300 um2, about 6% of cell area above the estimate.
     - the derivative's outline goal ``die_area_um2`` of 23,201 to 23,202 um2 and the locked ceiling of
       24,300 um2 in its sign-off (die 192.67 x 120.42 um from 48,230 synthesized cells, run r20)
   * - D-3
     - medium
     - Two frames of the largest panel fill grid A, correct from A and fill grid B, so grid B's macros are never
       read, and its last rows may not be written before the run stops. A select wired as ``g + (w % 2)`` for
       grid 1, or a fault in the address bits of macros 2 and 3, passes.
     - At least three frames of the largest panel, each with other content, with the clock running through the
       last filter tail, so that both grids are written and read; the run also checks every macro's pins and
       addresses against the map.
     - ``largest_panel`` (four frames; every macro written at all 224 addresses and read, run r20) and its bad
       case with grid 1 read from macros g + (w % 2), which fails in frame 3 (``make cover-bench-case``)
   * - D-4
     - low
     - The filter's tail writes the last rows of grid N during the first cycles of frame N+1 while the upsampler
       reads its first windows from the same two single-port macros, so the plan's "the filter writes the other
       grid" is wrong there, and with two macros a grid the accesses meet more often.
     - Release 1.0's rule stands and is stated for the derivative: the filter's write wins and the read is
       issued again in the next cycle. The largest-panel run must see such a conflict.
     - ``largest_panel``: fails at zero conflicts and at zero reads that meet a write to the other macro of
       their grid, and on a read granted against a write (6 and 3 in run r20)
   * - D-5
     - low
     - A ``[frozen]`` exception that lists only the change's new nets fails a correct change on the tie nets and
       the register's old D net, which lose a V1 landing inside their M1 pin while the M1 mask stays the same.
     - ``except`` in ``signoff/shale_blc_eco2.toml`` holds exactly the 23 nets whose M1 wiring the change alters,
       each one of the nets of the ``nets_rerouted`` goal (tie nets and old D net among them); the other two bit
       nets of the goal take their new via where a tie net's via stood, and the check refuses their names. The
       own check compares the whole merged M1, M8, M9 and V8 masks of the two layouts.
     - 1.3.1 sign-off, ``frozen`` with its exception (run r19; the exception of the seven new nets alone fails
       on 16 changes); ``make eco2-masks`` and its planted M1 square
