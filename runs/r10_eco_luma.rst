r10: release 1.1, the BT.2020 luma weights as an ECO
=====================================================

Release 1.1 changes the luma weights from 54, 183 and 19 to the BT.2020 weights 67, 174 and 15, with the same
rounding and width. The change was made on the routed database of release 1.0 (``build/final.odb`` of run r09's
layout, which every ``make signoff`` rebuilds byte for byte) and not by running the flow again. The RTL, model
and testbench change only as the patches of ``eco/``, which ``make eco1-tree`` applies to a copy of the project in
``build/eco1/tree``.

Changed registers and the cone
------------------------------

The copy was synthesized by the same script and settings. The equivalence checker then compared the
synthesized netlist of release 1.0 with the patched RTL. It ended NOT-EQUIVALENT, and its diagnosis named ten
points, the data inputs of ``u_luma.p2_luma[0]`` to ``[9]``. A structural comparison of the two synthesized
netlists had found 5,575 registers with a different fan-in, because synthesis maps the whole design afresh, so
the change is defined by the proof and not by structure.

``flow/eco_cone.py`` took the fan-in of those ten data inputs from the patched netlist, down to registers,
ports and macros, and the old fan-in from the routed netlist of release 1.0. These figures were printed before
the layout was touched, and the goals of ``signoff/shale_blc_eco1.toml`` were set from them.

.. list-table::
   :header-rows: 1

   * - cone
     - figure
   * - new cone, from the patched synthesis
     - 159 cells (55 FAx1, 55 inverters, 8 MAJx2, 9 OR2, 6 XOR2, 6 AO21, 6 AO32, 14 other), 214 nets
   * - its leaves
     - 30 nets, the ``p1_rgb`` register outputs of ``u_pix_in``
   * - old cone in the routed netlist
     - 169 cells, of which 143 have no reader once the ten registers are cut from it
   * - old cells kept
     - 26, which also feed ``u_luma.p2_rgb`` and so keep their own logic

The goals bound the cells and nets that the ECO may change. Each bound is derived from the cone's figures:

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - derivation
     - sign-off (r10)
   * - cells_removed
     - 143
     - the 143 old cells with no other reader, exactly
     - 143
   * - cells_added
     - 240
     - the 159 new cells and half as many again for repair, 159 x 1.5 = 238.5, rounded up to 240
     - 159
   * - nets_rerouted
     - 490
     - twice the 214 nets and 30 leaf nets of the cone, 2 x (214 + 30) = 488, rounded up to 490
     - 489

When the bounds were set, the cone's figures were known (159 cells, 214 nets, 30 leaves and 143 old cells that
can be removed), and so were the layout tool's trials of the edit and of the repair. No sign-off figure of the
ECO was known. The sign-off counted 489 rerouted nets, one more than the 488 of the derivation, so this goal
passed only because its bound was rounded up to 490.

The layout steps
----------------

``flow/eco1.tcl`` (make ``eco1``) reads the final database, cuts the ten data inputs, removes the 143 cells and
the 210 nets they leave without pins, adds the new cells and nets and joins their leaves to the nets on the
register outputs. Each new cell starts at the mean place of the placed cells that it connects to, and detailed
placement then legalizes the new cells alone, with every other cell locked and the filler cells out of the rows.
The cells landed in 55.7 to 71.8 um by 48.6 to 55.1 um, where the old cone stood. The wires of the 270 nets whose
pins changed were destroyed, the global route was finished incrementally, and the detailed router ran on them,
with 0 violations. The rows were filled again.

On its extracted wires the layout tool's timer found one setup miss at SS, -21.5 ps at ``u_luma.p2_luma[9]``,
through a chain of nine full adders from ``u_pix_in.p1_rgb[2]``. ``flow/eco1_repair.tcl`` repairs only for a
negative slack, with every old cell under ``dont_touch``, so that only new cells change:

.. list-table::
   :header-rows: 1

   * - repair
     - new cells sized
     - buffers
     - setup at SS, layout tool
     - nets rerouted (sign-off)
   * - 5 ps target, sizing and buffering allowed
     - 7
     - 0
     - +6.8 ps
     - not run
   * - 40 ps target, the layout tool's high effort and area price (trial, not kept)
     - 33
     - 61
     - +40.5 ps
     - 551, over the goal of 490
   * - 5 ps target, sizing only (kept)
     - 7
     - 0
     - +6.8 ps
     - 489

The bound on rerouted nets decided the repair. The buffering trial (61 buffers, 33 new cells sized) read +40.5 ps
at SS in the layout tool, but sign-off counted 551 rerouted nets for it, over the bound of 490, because every
buffer puts new nets beside the cone. The sizing-only repair was kept instead (7 new cells sized, +6.8 ps in the
layout tool), and sign-off measured it at +22.8 ps. The release therefore gave up 17.7 ps of setup margin at SS
(40.5 - 22.8 ps) for fewer rerouted nets. Note that these two figures come from two timers, the trial's from the
layout tool and the kept repair's from sign-off. In the layout tool's own figures the difference was 33.7 ps
(40.5 - 6.8 ps).

The kept repair rerouted 18 nets, with 0 violations, and ``flow/eco1_finish.tcl`` wrote the final database, DEF,
netlist and parasitics into the copy's build folder, where the copy's own GDS, views and checks then run.

Results
-------

Run r10 is one ``make signoff`` in a clean clone of commit 4e285d8. It rebuilt release 1.0 from the committed
files (the same final DEF as r09, byte for byte), built the ECO on it, and ran both sign-off configurations side
by side. ``signoff/shale_blc.toml`` gave SIGNOFF PASS (30 checks) and ``signoff/shale_blc_eco1.toml`` gave SIGNOFF
PASS (31 checks, ``record`` among them, against the figures recorded from the development build's run, which
built the same DEF). The project's own checks of both releases passed in the same call, as did the ECO's
equivalence proof, the check of the frozen table's list and both luma runs. The excerpt is
``runs/signoff_1.1.txt``. Two earlier starts of this run failed. In the first the copy had no log folder for
its GDS merge (fixed in 03d6308). In the second the ECO configuration's sign-off found no design description,
because make did not build it first, and the run was stopped (fixed in 4e285d8).

Sign-off of ``signoff/shale_blc_eco1.toml`` on the ECO database (r10), against release 1.0 (r09, and r10's 1.0
run, which gave the same figures):

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - 1.0 setup
     - 1.1 setup
     - 1.0 hold
     - 1.1 hold
   * - func SS
     - +43.2
     - +22.8
     - +24.5
     - +24.1
   * - func TT
     - +245.4
     - +245.4
     - +13.0
     - +13.0
   * - func FF
     - +341.9
     - +341.9
     - +7.4
     - +7.4
   * - shift SS
     - +4,745.4
     - +4,745.8
     - +24.5
     - +24.1
   * - shift TT
     - +4,803.4
     - +4,803.7
     - +13.0
     - +13.0
   * - shift FF
     - +4,835.6
     - +4,835.8
     - +7.4
     - +7.4

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, resized, moved (sign-off)
     - 159, 143, 0, 0; the 7 sized cells are new ones
   * - nets rerouted (sign-off)
     - 489: 214 new, 210 removed, 65 with other pins or wires
   * - router violations
     - 0 in both detailed routes, 0 in the layout tool's DRC check
   * - synthesized cells (patched netlist)
     - 48,871
   * - clock latency and skew (sign-off)
     - 231.6 ps and 30.5 ps, as in 1.0
   * - power, IR drop
     - 61.4 mW, 1.44%, as in 1.0
   * - equivalence
     - the ECO netlist equals the patched RTL (proof passed)

In r10, ``make eco1-reports`` gave the cell breakdown of the ECO database against the patched synthesis. Its
counts of cells removed by repair (2,107) and of other cells (616) were off, since most gates of the layout keep
the names of the 1.0 synthesis, which the patched synthesis gave to other gates. ``make eco1-reports`` now
matches the cells of the final netlists of 1.0 and 1.1 by instance name instead (``flow/eco_cells.py``). On the
final netlists of r10 it counts 56,140 cells kept with the same master, 0 resized, 143 removed and 159 added,
the sign-off's figures.

The new worst setup path at SS is the luma cone. Sign-off times it 16 ps better than the layout tool's timer.
The other slacks moved by at most 0.4 ps, so the router's changes to the nets beside the cone cost nothing.

The first sign-off run of the ECO configuration read its design description with the paths of the project's
root, so it simulated the 1.0 RTL and model against the patched netlist, and ``gatesim`` and ``ir`` failed.
``make eco1-design`` now writes ``build/eco1/design.json`` with the copy's paths. The second run passed every
check but ``record`` (no row yet) and ``rebuilt``, which counted the two shift-mode models that had been built
after its start but were not yet committed.

Not run or not checked here: the bench's green and blue weights through the range weight (see
the verification plan, Release 1.1), and a full run of the flow on the patched RTL, which the release does not
use.
