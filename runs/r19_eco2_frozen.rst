r19: release 1.3.1 under the frozen exception
=============================================

Release 1.3.1 ended SIGNOFF OPEN in runs r17 and r18 on one item of ``frozen``, ``layer/M1``, which stood in
``signoff/pending`` as a tool item. That row was wrong. A frozen layer is the wiring on it, vias included, so a
V1 via that the change lands on a rewired M1 pin, or takes off one, is a change of that net's M1 wiring, and the
``[frozen]`` table takes such expected changes under ``except``. The configuration
``signoff/shale_blc_eco2.toml`` now lists the 23 nets whose M1 wiring the change alters, each by its name, and the
row is gone from ``signoff/pending``, which is empty. The layout is unchanged.

Run r19 is these sign-off runs on the 1.3.1 layout of the development build, whose final DEF equals run r18's
byte for byte (sha256) and whose GDS equals r18's record for record apart from the time stamps that the GDS merge
writes into its library and structure headers.

The exception
-------------

The 23 nets are the ten bit nets of the cone that gained a V1 via, the select's QN net (``_002431_``), the old net
at the register's D (``_011159_``, which lost one), the seven new nets and the four tie nets of clusters 2 and 61
(which lost theirs). Each is one of the 25 nets of the ``nets_rerouted`` goal. The other two bit nets of the goal,
``_022046_`` and ``_023084_``, took their new via at (180.549, 32.517) and (172.611, 38.493) um, the places where
the tie nets ``spare_c002_tie_1_net`` and ``spare_c061_tie_1_net`` had theirs on the same pins
(``spare_c002_nor3_1`` B and ``spare_c061_nor3_0`` A), so their M1 wiring shows no change, and the check refuses
their names ("frozen.except names that match no change").

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/shale_blc_eco2.toml --only frozen``, own ``--out``
     - PASS, 11 of 11 items, 214 s; ``layer/M1: frozen.except allows 23 changes``
   * - the same with ``except`` holding only the seven new nets (a copy of the configuration in the build
       folder)
     - FAIL, ``layer/M1: 16 changes: _002431_ (VIA12 new at 171.261 38.727), _011159_ (VIA12 gone from 184.167
       52.695), ...``; ``frozen.except allows 7 changes``
   * - whole sign-off, ``-j 8``, development build
     - SIGNOFF FAIL on ``lock`` alone (30 checks passed): the run began before the derivative's locked limits,
       ``signoff/shale_blc_cover.limits.toml``, had been copied into ``signoff/``, and the lock compares every
       locked file; ``frozen`` passed
   * - whole sign-off, ``-j 7``, development build, after the copy
     - SIGNOFF PASS, 31 checks passed (antenna, levels and faults not applicable), 56.9 min; every figure
       equals r18's: setup at SS +39.4 ps, hold at FF +7.0 ps, clock latency 234.3 ps, power 69.44 mW,
       ``nets_rerouted`` 25

Sign-off lines before (run r18) and after:

.. code-block:: text

   r18:  OPEN  frozen  9 of 10 items passed
           layer/M1: 23 changes: _002431_ (VIA12 new at 171.261 38.727), _011159_ (VIA12 gone from 184.167
           52.695), _014491_ (VIA12 new at 173.529 36.297), ... and 18 more
         SIGNOFF OPEN shale_blc_eco2: 30 passed; open: frozen
   r19:  PASS  frozen  11 of 11 items passed
           note: layer/M1: frozen.except allows 23 changes
         SIGNOFF PASS shale_blc_eco2: 31 passed; not applicable: antenna, levels, faults

``make eco2-masks`` still compares the whole merged M1, M8, V8 and M9 masks of 1.3 and 1.3.1 (0 polygons differ
in r18) and fails on its planted M1 square. It was not run again here, since neither layout changed.

Not done
--------

Release 1.3.1 is signed off by this run in the development build, and its sign-off passed again (31 checks) in the
build of a clean clone of commit 5bb5b08, whose 1.3.1 DEF equals r18's (run record *r21*). The single
``make signoff`` of all six configurations in a clean clone is still to come.
