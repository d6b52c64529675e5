r18: the five releases in one call
==================================

Run r18 is one ``make signoff`` in a clean clone of commit fb73f92, with an empty build folder under
``/var/cache``. It built releases 1.0 to 1.3.1 and their views, signed off the five configurations two at a time,
and ran the reports, the further checks and the own checks of all five. At 01:30, when this record was written, the sign-offs of 1.0, 1.1, 1.2 and 1.3 had
given SIGNOFF PASS, the further checks of 1.1 to 1.3.1 had passed, the 1.3.1 sign-off had passed every check
it had reached, and the own checks were in their power simulations; the call had not ended.

For its first half hour the machine also ran the tail of r17's own checks of 1.3 and 1.3.1 in the working build;
those of 1.3.1 were stopped at 22:57, before the first pair of sign-offs reached its peak, and nothing else ran
from then on.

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
     - 00:30 to past 01:30, not ended at the time of writing
     - 22.1 GB at 00:45
   * - whole call
     - not ended at the time of writing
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
     - not ended; every check reached by 01:30 passed (drc at 3,077 s)
     - +39.4 / +4,739.6
     - +7.0

Further checks and own checks
-----------------------------

Passed by 01:30: the reports; the further checks of 1.1 and 1.2 as in r16; those of 1.3 (cell breakdown and
worst paths, the placed netlist EQUIVALENT to the RTL, the LEF equal to 1.2's, the views checks and the parent
routing trial, the spare population with 0 failed and its three cases failing for their own reasons); those of
1.3.1 (worst paths, every other net's wiring equal to 1.3's, the final netlist EQUIVALENT to the patched RTL,
the LEF equal to 1.3's, the views checks, the black-level run passing and its case failing, the merged M1, M8,
M9 and V8 masks unchanged and the planted case failing). Of the own checks, those of 1.0, 1.1 and 1.2 had
passed but for the power ratios, which were in their last simulation (1.2's tree target read 235.2, 173.3 and
138.7 ps, as in r16); those of 1.3 and 1.3.1 had not started, since the call runs three releases' checks at a
time. They had passed in r17 for 1.3, and in part for 1.3.1 (see run record *r17*).
