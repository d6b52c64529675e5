r18: the five releases in one call
==================================

Run r18 is one ``make signoff`` in a clean clone of commit fb73f92, with an empty build folder under
``/var/cache``. It built releases 1.0 to 1.3.1 and their views, signed off the five configurations two at a time,
and ran the reports, the further checks and the own checks of all five. It exited 0 after 239.6 minutes (wall;
2,212 minutes of user time): SIGNOFF PASS for releases 1.0, 1.1, 1.2 and 1.3, SIGNOFF OPEN for release 1.3.1
(30 checks passed; open: its pending ``frozen`` item), every further check passed, and every own check of the
five releases passed, with 36 bad cases failing as they should. It is the signed-off run of release 1.3.

For its first half hour the machine also ran the tail of r17's own checks of 1.3 and 1.3.1 in the working build;
those of 1.3.1 were stopped at 22:57, before the first pair of sign-offs reached its peak. From 01:46 to 02:17
the DRC draws of 1.3 and 1.3.1 ran beside the own checks (run record *DRC draws*), which lengthened the last
phase; nothing else ran.

Phases
------

.. list-table::
   :header-rows: 1

   * - phase
     - time (wall)
     - memory in use, peak (sampled every 20 s)
   * - build: 1.0 from the RTL to GDS, the 1.1 ECO, 1.2 and 1.3 from their synthesis, the 1.3.1 change, and
       the views and pictures of all five
     - 22:27 to 22:50, 23 min
     - 6 GB (with r17's checks beside it)
   * - sign-offs of 1.0 and 1.1, seven cores each
     - 22:50 to 23:38, 48 min
     - 35.8 GB at 22:54 (r17's checks still beside it)
   * - sign-offs of 1.2 and 1.3, seven cores each
     - 23:38 to 00:30, 52 min
     - 40.8 GB (6.3 GB available) at 23:43
   * - sign-off of 1.3.1 on five cores, beside the reports, further checks and own checks
     - 00:30 to 02:27: the sign-off 68 min (to 01:38), the own checks of 1.3 and 1.3.1 last, 117 min
     - 22.1 GB at 00:45
   * - whole call
     - 239.6 min, exit 0
     -

Layouts
-------

The final DEFs of releases 1.0, 1.1 and 1.2 equal run r16's byte for byte (sha256 compared), and those of
releases 1.3 and 1.3.1 equal run r17's. The committed views, pictures and excerpts came out of the clean build
unchanged (``git status`` of the clone is empty after the run).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS, func / shift (ps)
     - hold at FF (ps)
   * - ``signoff/shale_blc.toml`` (1.0)
     - PASS, 30 checks
     - +43.2 / +4,745.4
     - +7.4
   * - ``signoff/shale_blc_eco1.toml`` (1.1)
     - PASS, 31 checks
     - +22.8 / +4,745.8
     - +7.4
   * - ``signoff/shale_blc_1220.toml`` (1.2)
     - PASS, 31 checks
     - +57.9 / +4,703.8
     - +6.8
   * - ``signoff/shale_blc_spare.toml`` (1.3)
     - PASS, 31 checks
     - +39.4 / +4,739.6
     - +7.0
   * - ``signoff/shale_blc_eco2.toml`` (1.3.1)
     - OPEN, 30 checks passed; open: ``frozen`` ``layer/M1`` (pending, tool item)
     - +39.4 / +4,739.6
     - +7.0

Further checks and own checks
-----------------------------

Every further check passed: the reports; those of 1.1 and 1.2 as in r16; those of 1.3 (cell breakdown and worst
paths, the placed netlist EQUIVALENT to the RTL, the LEF equal to 1.2's, the views checks and the parent
routing trial, the spare population with 0 failed and its three cases failing for their own reasons); those of
1.3.1 (worst paths, every other net's wiring equal to 1.3's, the final netlist EQUIVALENT to the patched RTL,
the LEF equal to 1.3's, the views checks, the black-level run passing and its case failing, and the merged M1,
M8, M9 and V8 masks unchanged with the planted case failing).

Every own check of the five releases passed; those of 1.0, 1.1 and 1.2 gave r16's figures. For 1.3 and 1.3.1:

.. list-table::
   :header-rows: 1

   * - check
     - 1.3
     - 1.3.1
   * - floorplan, outline, pins, layers, chains
     - 0 failed
     - 0 failed
   * - clock at SS: insertion, skew
     - 248.5 ps, 27.3 ps
     - 248.5 ps, 27.3 ps
   * - tree target, SS / TT / FF
     - 232.4 / 173.0 / 140.0 ps
     - 232.5 / 173.0 / 140.0 ps
   * - four-state reset, RTL and netlist
     - 0 unknown
     - 0 unknown
   * - scan shift
     - 16 chains, 1,366 cycles, 0 failed
     - 16 chains, 1,366 cycles, 0 failed
   * - gated flops, SLVT
     - 98.3%, 0 cells
     - 98.3%, 0 cells
   * - power ratios (standard cells at TT)
     - half load 54.3%, idle 7.2% of 23.266 mW
     - half load 54.4%, idle 7.2% of 23.260 mW

The ratio reports are ``runs/power_ratios_1.3.txt`` and ``runs/power_ratios_1.3.1.txt``, and the sign-off
excerpts ``runs/signoff_1.3.txt`` and ``runs/signoff_1.3.1.txt``, all from this run.
