r17: releases 1.3 and 1.3.1, spare cells and a metal-only change
==================================================================

Run r17 built release 1.3 (release 1.2 with spare cells in its base) and release 1.3.1 (the black-level
pass-through as a metal-only change on it) in the working build, and signed each off on its own, two sign-offs
side by side on seven cores each. Release 1.3's layout and figures are those of commit ab7ccf2, and release
1.3.1's those of commit 81e5277.

Release 1.3
-----------

The copy ``build/spare/tree`` is synthesized by the same script as release 1.2's copy, and ``make spare``
compares the two netlists byte for byte before the layout. The spare stage ran after global placement:

::

    spares: 62 clusters (56 on the grid, 6 at its edges) of 15 cells, 806 spares of 113.9 um2, 1.53% of 52723 placed cells

(the share at that stage counts the placed cells before repair and the tree). The legalization that follows it
moved no spare more than the rest of the design moves (average 0.2 um, largest 18.0 um, a repair buffer), and
the spares are fixed from then on. The scan stitch took 10,406 flops into 16 chains of 650 and 651.

First sign-off. The tree was first built with release 1.2's trunk, one buffer at the root buffer. The flow's
mean arrival at SS came to 234.8 ps (221.7 ps with no trunk buffer; no buffer size landed nearer 231.6 ps), and
the sign-off gave SIGNOFF FAIL on two items:

::

    fail clock_latency_ns/max: 0.23851 (at most 0.2366)
    error run: runs/signoff.csv has no row for shale_blc_spare: run once with --record, and commit it

The project's own check read 235.8, 173.9 and 139.4 ps at SS, TT and FF, within 5 ps of 1.1's, while the
sign-off's figure read 2.7 ps above the own check's at SS (on release 1.2 it read 0.9 ps below). A root
buffer of another size moved the flow's mean to 235.5 ps (``BUFx12f``) or 237.3 ps (``BUFx24``), so the size
was left. With the trunk buffer at the ``clk`` pin instead (``CLOCK_TRUNK_AT=pin``), it also drives the 60 um
of wire down to the root in place of the port's ``BUFx4``, and moved the flow's mean to 231.6 ps.

Second sign-off, with ``--record``: SIGNOFF PASS, 30 checks (``runs/signoff_1.3.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (r16)
     - 1.3 (r17)
   * - setup slack at SS, func / shift
     - +57.9 / +4,703.8 ps
     - +39.4 / +4,739.6 ps
   * - hold slack at FF
     - +6.8 ps
     - +7.0 ps
   * - mean clock arrival, sign-off, SS
     - 234.3 ps
     - 234.3 ps
   * - mean clock arrival, own check, SS / TT / FF
     - 235.2 / 173.3 / 138.7 ps
     - 232.4 / 173.0 / 140.0 ps
   * - clock skew, sign-off / own insertion and skew
     - 26.0 ps / 250.3 and 30.6 ps
     - 23.5 ps / 248.5 and 27.3 ps
   * - placed cells, cell area
     - 55,867, 9,106.2 um2
     - 55,817 (930 of them spares and their ties), 9,151.8 um2
   * - wire length
     - 403,637 um
     - 406,022 um
   * - power at TT, clock power, leakage
     - 69.02, 4.60, 1.107 mW
     - 69.45, 4.91, 1.109 mW
   * - static drop
     - 1.60%
     - 1.60%
   * - gated flops
     - 98.9%
     - 98.3% (10,227 of 10,406)

What the spares cost. Setup at SS fell by 18.5 ps, to +39.4 ps: the clusters displace the logic around them,
and the design's worst path changed. Hold at FF and the tree are unchanged within 0.3 ps. Full-load power
rose by 0.42 mW (0.6%), of which 0.31 mW in the clock: the 62 spare flops are clocked at every edge. The
spares' leakage is under 0.01 mW at TT. The cell area rose by 45.6 um2 (0.5%).

Own checks of 1.3 (``make spare-checks``), all passed: the floorplan check (0 failed; its bad case failed with
8), insertion 248.5 ps and skew 27.3 ps at SS, the four-state reset of the RTL and the netlist (0 unknown), the
scan shift (16 chains, 1,366 cycles, 0 failed), gated flops 98.3%, SLVT 0 cells, the power ratios below, and the
tree target at SS, TT and FF (232.4, 173.0 and 140.0 ps; the case 20 ps late failed). ``make spare-population``
gave 0 failed, and its three broken copies failed for their own reasons (420 cells beyond 15 um with cluster
c033 removed; a foreign tie; a spare flop out of its chain). ``make spare-equivalence`` proved the placed
netlist, spare flops included, EQUIVALENT to the RTL. The views check of 1.3 ran only in run r18.

::

    run             from ns      to ns  window ns   cells mW  macros mW   of full   limit
    workload        47321.8   127931.1    80609.3     23.266     30.569    100.0%
    half_load       47321.8   127931.1    80609.3     12.645     30.562     54.3%     60%
    idle            47371.0   127980.3    80609.3      1.668     30.556      7.2%     15%

Release 1.3.1
-------------

The copy ``build/eco2/tree`` holds the patches of release 1.2 and then ``eco/03_black_level.patch`` and
``eco/04_black_level_bench.patch``. The proof of release 1.3's synthesized netlist against its patched RTL
ended INCONCLUSIVE after its 300 s budget, with one point that differs:

::

    diagnosis: points that differ, with registers paired by name or behaviour (1): _6343_[32]:data
    diagnosis: no trace: no run was found that reaches a case in which the designs part; 134 registers of the golden stayed unknown

Its report names the candidate register ``u_upsample.u_divide.stage[5].side_next[32]``, with the twelve bits
and the select of stage 4 all 0 as the values that part the designs. With the default budget of 3,600 s the same
proof gave the same verdict after 39 minutes.

The rewiring (``flow/eco2.tcl``) on 1.3's final database:

::

    eco2: before setup slack at u_upsample.u_divide.stage\[5\].side_next\[32\]$_DFF_P_/D 665.1 ps (SS)
    eco2: spare spare_c061_nor3_0 of cluster 61, 5.0 um from the cone
    eco2: spare spare_c061_nor3_1 of cluster 61, 5.0 um from the cone
    eco2: spare spare_c002_nor3_0 of cluster 2, 9.8 um from the cone
    eco2: spare spare_c002_nor3_1 of cluster 2, 9.8 um from the cone
    eco2: spare spare_c061_nand2_0 of cluster 61, 5.0 um from the cone
    eco2: spare spare_c061_nand2_1 of cluster 61, 5.0 um from the cone
    eco2: spare spare_c061_oai22_0 of cluster 61, 5.0 um from the cone

The nets whose pins the change alters, and so the bound on ``nets_rerouted``, are 25:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - how their pins change
   * - the twelve bits, at the D pins of stage 5's copies of R[9:6], G[9:6] and B[9:6]
     - 12
     - each gains a NOR3 input
   * - ``_002431_``, the QN of the select's register in stage 4
     - 1
     - gains the OAI22's B1 and B2
   * - ``_011159_``, the old net at the changed register's D
     - 1
     - loses the D pin and keeps only its driver, an inverter, so it loses its wires
   * - ``eco2_zero_0`` to ``_3``, ``eco2_lit_0`` and ``_1``, ``eco2_unity``
     - 7
     - new
   * - the tie nets of clusters 61 and 2, two each
     - 4
     - lose the inputs that the seven gates take

The router (``flow/eco_route.tcl``) held 60,025 nets as special wiring and routed the 24 nets with more than
one pin in 6 s, with 0 violations and no open, on M2 to M7 only; every V1 via lands inside its pin's M1 shape.
``make eco2-compare`` finds the wiring of every other net equal to 1.3's, the clock nets included (25 nets
differ, 0 unexpected; outside the nets only the net count differs). The merged masks (``make eco2-masks``):

::

    mask_compare: M1 0 polygons differ, 0.0000 um2 (frozen)
    mask_compare: V1 74 polygons differ, 0.0240 um2
    mask_compare: M2 97 polygons differ, 0.3947 um2
    mask_compare: V2 126 polygons differ, 0.0408 um2
    mask_compare: M3 102 polygons differ, 0.3088 um2
    mask_compare: V3 84 polygons differ, 0.0363 um2
    mask_compare: M4 70 polygons differ, 2.7324 um2
    mask_compare: V4 73 polygons differ, 0.0420 um2
    mask_compare: M5 51 polygons differ, 1.8364 um2
    mask_compare: V5 32 polygons differ, 0.0246 um2
    mask_compare: M6 20 polygons differ, 0.9838 um2
    mask_compare: V6 8 polygons differ, 0.0082 um2
    mask_compare: M7 4 polygons differ, 0.4800 um2
    mask_compare: V7 0 polygons differ, 0.0000 um2
    mask_compare: M8 0 polygons differ, 0.0000 um2 (frozen)
    mask_compare: V8 0 polygons differ, 0.0000 um2 (frozen)
    mask_compare: M9 0 polygons differ, 0.0000 um2 (frozen)

The router's own count of the spliced wiring is 95, 95, 99, 89, 20 and 4 shapes on M2 to M7 and 82, 86, 78,
73, 32 and 8 vias on V1 to V6; the mask counts above are merged polygons of the GDS, old and new together.

The changed register's setup slack at SS, in the layout tool on the extracted wires: 665.1 ps before, 525.3 ps
after (a NOR3, a NAND2 and the OAI22 behind the bit's inverter). Setup and hold of the whole layout are
unchanged in the layout tool (+32.9 and +8.2 ps).

Sign-off of 1.3.1, with ``--record``: SIGNOFF FAIL, 29 checks passed and one failed, ``frozen``, on one item:

::

    layer/M1: 23 changes: _002431_ (VIA12 new at 171.261 38.727), _011159_ (VIA12 gone from 184.167 52.695),
    _014491_ (VIA12 new at 173.529 36.297), _014913_ (VIA12 new at 183.357 31.941), _016306_ (VIA12 new at
    169.803 38.925) and 18 more

``base_layers``, ports, pins, pin order, outline, the clock tree, M8, M9 and V8 had 0 changes, and the goals
read ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0 and ``nets_rerouted`` 25 (at
most 25), with the clock latency at 234.3 ps. The check counts the V1 vias of each net as changes on M1. Every
ASAP7 cell pin is on M1, so no spare can be rewired without V1 vias onto its pins, and the router placed each
one with its M1 enclosure inside the pin's shape: the merged M1 mask is unchanged (above). The item stands in
``signoff/pending`` with a reason that starts with 'tool:', and ``make eco2-masks`` stands in for it; a run of
``--only frozen`` afterwards marked it OPEN. Setup at SS +39.4 ps and hold at FF +7.0 ps, as for 1.3; power
69.44 mW.

Own checks of 1.3.1 (``make eco2-checks``) in r17: the floorplan check (0 failed), insertion 248.5 ps and
skew 27.3 ps, the scan shift (16 chains, 1,366 cycles, 0 failed), gated flops 98.3% and SLVT 0 passed; the run
was stopped during the power simulations to leave the memory to run r18, which ran all of them.
``make eco2-equivalence`` proved the final netlist EQUIVALENT to the patched RTL (20 s). ``make eco2-bench-black``
passed and ``make eco2-bench-case`` failed as it must (``ERROR at 23864.460 ns: pixel mismatch in frame 2``).

Not run
-------

The further DRC draws of both releases were not run in r17, and the sign-off's ``drc`` covered its default 55
windows of each.
