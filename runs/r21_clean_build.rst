r21: the six layouts from a clean clone, and the sign-offs of 1.4 and 1.3.1 in it
==================================================================================

Run r21 is a clean clone of commit 5bb5b08 with an empty build folder under ``/var/cache``. It ran the builds that
``make signoff`` starts with (1.0 from the RTL to GDS and its views, the 1.1 ECO, 1.2 and 1.3 from their synthesis,
the 1.3.1 change, the derivative 1.4 from its synthesis, and the views and pictures of all six) in one call, and
then, in the same build, the sign-offs of releases 1.4 and 1.3.1 (``make signoff-1.4`` and ``make signoff-1.3.1``).
Before the sign-offs the clone was brought to commits 1f23403 (1.4's recorded figures) and 3f2fc36 (documents
only), which change no input of a layout. It is not a whole ``make signoff``: the sign-offs of 1.0 to 1.3 and the
further and own checks did not run in it.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - builds of the six releases, one call, eight threads a stage
     - exit 0 after 31.1 min (08:32 to 09:03)
   * - final DEFs of 1.0, 1.1, 1.2, 1.3 and 1.3.1 against run r18's (sha256)
     - equal, all five
   * - final DEF of 1.4 against the development build's (run r20)
     - equal
   * - committed views and pictures
     - unchanged (``git status`` of the clone empty after the builds)
   * - ``make signoff-1.4`` (seven cores), at commit 1f23403
     - SIGNOFF PASS, 30 checks (record included, 20 of 20 figures within bounds), 49.8 min; figures equal r20's
   * - ``make signoff-1.3.1`` (seven cores), at commit 3f2fc36, beside the 1.4 sign-off
     - SIGNOFF PASS, 31 checks (``frozen`` with its exception of 23 nets), 49.9 min; figures equal r19's

Memory was not sampled in this run. CI (``.ci/run``, which runs ``make ci``) passed on a clean clone of 1f23403 with
an empty HOME in 16 min 26 s, beside the 1.4 sign-off.

Not done
--------

The single ``make signoff`` of all six configurations, with every further and own check, from a clean clone; its
wall time and peak memory are therefore not recorded. Two sign-offs side by side took 47 to 57 minutes here, so
three such pairs and the own checks of six releases come to about five hours.
