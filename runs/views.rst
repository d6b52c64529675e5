Views: hand-off views of the block
==================================

The integrator receives the routed block as a set of views in ``build/views/``, which ``make views`` rebuilds
from ``build/final.odb``. They were built and checked on the final database of r07, the whole ``make signoff``
in a clean clone of commit bf87f98 (``build/final.odb``, sha256 ``312eee3022a1``), with the current views
scripts and ``make views views-check``. The LEF, the Liberty files, the netlist, the SPEF and the GDS are
byte for byte those that r07 built itself. The parent's constraints differ, because their script changed
after the commit (see `Parent constraints`_). The whole ``make views`` took 22 s from an empty
``build/views/``, and ``make views-check`` 7 s more.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - size
   * - ``shale_blc.gds``
     - the final GDS, copied
     - 125.3 MB
   * - ``shale_blc.lef``
     - abstract: outline, signal pins, VDD and VSS pins on the M9 straps, every layer in use blocked
     - 23 kB
   * - ``shale_blc_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model at each corner, in func mode, with propagated clocks
     - 324 to 339 kB each
   * - ``shale_blc.v``
     - final netlist
     - 22.4 MB
   * - ``shale_blc_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - one extraction under three names (hard links)
     - 71.9 MB
   * - ``shale_blc_func_ss.sdc`` to ``shale_blc_shift_ff.sdc``
     - the parent's constraints, one file for each mode and corner
     - 29.6 to 30.0 kB each

The LEF and the three Liberty files are committed in ``views/`` by ``make views-commit``. Each begins with a
line that names the make target, the script and the source, and the same line is written into
``build/views/``, so the ``rebuilt`` check of the sign-off compares equal files. The sign-off of r07 failed
that check on the three Liberty files (``1 entries differ``), which were still those of r05, and passed it on
the LEF. The committed copies were then taken from r07 (commit e301877).

Two builds from an empty ``build/views/`` gave byte-identical files. No date or path is written into them.

Abstract
--------

The abstract blocks each layer that the block uses over the whole die, as a parent cannot route over the
block on any metal. The layout tool writes the M9 straps of both supplies as pins (25 straps and the two
ring sides for each net), so no step adds them. The pin check (``flow/views_pins.tcl``) compares every pin
shape of the database with the LEF and found all 181 in place::

    views_pins: 181 pin shapes of 129 pins checked in build/views/shale_blc.lef.new
    views_pins: shapes by side and layer: east M4 34, north M5 59, supply M9 54, west M4 34

It refused a copy of the LEF without the first VDD strap, as ``make views-check`` shows each time::

    views_pins: VDD POWER shape M9 198.276 0.080 199.876 126.820 is missing from the LEF

Timing models
-------------

Each corner is written in a session of its own, with that corner's cell libraries and the typical SRAM
views, on the extracted SPEF, from ``constraints/func.sdc`` without its ``set_driving_cell`` line. The clock
tree delays are in the arcs, and the model holds the earliest and the latest sink of each clock as its clock
tree path. A corner took 3.1 to 3.6 s to write in r07. The extraction rules of the kit hold one corner, so
the one extraction serves SS, TT and FF. The model has no arcs on ``scan_en``, which func mode holds at 0. The
models are written without the derates of the SDC.

Parent constraints
------------------

Cause
~~~~~

The block's port budgets are referred to the mean clock arrival at its registers, through the reference
register that the sign-off's ``at_mean_arrival`` picks, because the neighbours' port flops are balanced to
the block's insertion. The parent's constraints of r05 read the same budgets before the clock tree, so each
referred to the clock edge at the block's pin, while the model's arcs carry the insertion. The empty parent
therefore found every input hold short by about the insertion, down to -170.4 ps on the ring inputs at SS,
which is not what a parent sees.

Fix
~~~

``flow/views_parent.tcl`` reads the earliest and the latest sink of each clock from the model of each corner
(``report_clock_latency -include_internal_latency``, with an ideal edge at the pin). It writes one file for
each mode and corner, in which every port budget refers to a virtual clock beside its clock, ``clk_io`` or
``ring_clk_io``, of the same period. The virtual clock's early and late latency are the earliest and the
latest sink, and the exceptions between ``clk`` and ``ring_clk`` name both clocks. The file is read back
through the timer before it is written out. ``make views`` prints the figures::

    views_parent: clk insertion at SS 185.5 to 235.2 ps
    views_parent: ring_clk insertion at SS 215.6 to 239.6 ps
    views_parent: clk insertion at TT 140.1 to 175.2 ps
    views_parent: ring_clk insertion at TT 159.2 to 175.1 ps
    views_parent: clk insertion at FF 114.8 to 140.9 ps
    views_parent: ring_clk insertion at FF 127.2 to 139.8 ps

``make views-check`` times each port group of the block flat at SS and FF with its SPEF and
``constraints/func.sdc``, drivers and derates included, and then an empty parent at the block's outline that
holds the block by its LEF and Liberty, with each block port tied to a parent port of the same name, under
the file of that corner. It now fails when a slack of the parent differs from the block's by more than 30 ps,
about an eighth of the insertion at SS. ``views-check-case`` runs the parent at SS with the latency lines
removed, which is the form of r05, and the comparison must refuse it::

    views_table: 18 port slacks of the parent differ from the block's by more than 30 ps: m_axis in SS setup
    +232.4, m_axis in SS hold -189.1, ...

Results
~~~~~~~

Worst slack in ps of the paths from each input group and to each output group, the block flat against the
empty parent, at r07:

==========  ======  ============  =============  ======  ===========  ============  ======
group       corner  setup, block  setup, parent  change  hold, block  hold, parent  change
==========  ======  ============  =============  ======  ===========  ============  ======
m_axis in   SS             165.7          162.9    -2.8         33.1          29.5    -3.6
m_axis out  SS             271.9          257.6   -14.3         83.8          62.2   -21.6
ring in     SS            5758.1         5769.8   +11.7         41.5          45.2    +3.7
ring out    SS            5800.7         5792.8    -7.9         85.1          76.9    -8.2
rst_n in    SS             319.8          317.2    -2.6         79.1          75.3    -3.8
s_axis in   SS             224.2          221.2    -3.0         26.2          22.6    -3.6
s_axis out  SS             272.4          265.1    -7.3        122.9         108.1   -14.8
scan in     SS             245.3          242.2    -3.1         30.5          26.5    -4.0
scan out    SS            5675.3         5667.4    -7.9         97.3          89.1    -8.2
m_axis in   FF             339.3          339.3    +0.0         11.4           8.1    -3.3
m_axis out  FF             383.1          372.9   -10.2         42.2          31.7   -10.5
ring in     FF            5864.5         5870.6    +6.1         12.4          15.0    +2.6
ring out    FF            5885.9         5881.8    -4.1         40.6          36.3    -4.3
rst_n in    FF             423.0          423.1    +0.1         35.6          32.2    -3.4
s_axis in   FF             365.8          365.8    +0.0          9.0           5.7    -3.3
s_axis out  FF             380.8          375.0    -5.8         57.6          51.4    -6.2
scan in     FF             390.3          390.1    -0.2         10.1           6.8    -3.3
scan out    FF            5825.8         5821.7    -4.1         50.2          42.0    -8.2
==========  ======  ============  =============  ======  ===========  ============  ======

The change at SS with the budgets on the clock edge at the pin, as r05 wrote them, and now:

==========  ===============  ============  ==============  ===========
group       setup, at pin    setup, now    hold, at pin    hold, now
==========  ===============  ============  ==============  ===========
m_axis in           +232.4          -2.8          -189.1         -3.6
m_axis out          -199.8         -14.3          +213.5        -21.6
ring in             +251.2         +11.7          -211.9         +3.7
ring out            -223.5          -7.9          +231.4         -8.2
rst_n in            +232.5          -2.6          -189.3         -3.8
s_axis in           +232.1          -3.0          -189.1         -3.6
s_axis out          -192.9          -7.3          +220.3        -14.8
scan in             +232.1          -3.1          -189.5         -4.0
scan out            -223.5          -7.9          +231.4         -8.2
==========  ===============  ============  ==============  ===========

Remaining differences
~~~~~~~~~~~~~~~~~~~~~

The block takes the late arrival of its reference register for setup and the early one for hold, with the
derates and the ``BUFx4`` driver of the clock port. At SS these are 210.2 and 250.4 ps for ``clk`` (mean of
all registers 230.3 ps) and 212.5 and 250.9 ps for ``ring_clk``. The parent takes the model's earliest and
latest sink instead, without derates and without a driver. Four effects remain:

* Reference against the model's sinks. ``ring_clk``'s latest sink in the model, 239.6 ps, lies 11.3 ps before
  the late arrival at the reference register. The model's setup arc of ``ring_node_id[0]`` (-37.3 ps) is
  within 0.3 ps of the block's own path, so the ring inputs come out 11.7 ps better in the parent at SS.
* The driver left out. The clock port's driver adds 13.4 ps early and 15.3 ps late to ``clk`` at SS in the
  block, to the reference register and to the register at the port alike, so within a path it nearly
  cancels. Without it, the reference register's late arrival is 235.1 ps, the model's latest sink 235.2 ps.
  ``ring_clk``'s port drives a small buffer, and its driver adds about 1 ps.
* The model without derates, read at the ideal edge of the empty parent. The model's setup arc of
  ``s_axis_tvalid`` is 76.7 ps at a clock slew of 0 (68.3 ps at 40 ps). The block's own path comes to
  58.4 ps with the derated data path and capture clock, or 71.8 ps without the driver in the capture clock.
  The ``clk`` inputs therefore come out about 3 ps worse in the parent.
* Common path. In the block, the reference register and a port register share the top of the tree, and the
  timer removes that pessimism, 14.6 ps on the worst hold path of ``m_axis_tdata`` at SS. The parent's
  virtual clock shares no path with the model, so the ``m_axis`` outputs lose it, which makes most of their
  -21.6 ps.

The parent is pessimistic in every group but the ring inputs, which it sees up to 11.7 ps better, and
``rst_n`` setup at FF, 0.1 ps better.

Not checked
-----------

The shift mode has constraints for the parent but no timing model, so its files rest on the functional
model's insertion, and only func mode is compared. The parent check runs at SS and FF, not at TT. The LEF was
read back only by the timer, not by a router, and no parent with a clock tree of its own was timed.
