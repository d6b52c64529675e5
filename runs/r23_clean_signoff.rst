r23: one make signoff of the four releases in a clean clone
============================================================

Run r23 is a clean clone of commit acfaf52 in ``/work``, beside the project's locked limits, with an empty build
folder under ``/var/cache``, and one call of ``make signoff``: the builds of releases 1.0, 1.1, 1.3.2 and 1.4.1
with their views and pictures, their sign-offs two at a time on seven cores each, and the further and own
checks of the four. Memory was sampled every 30 s.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - builds of the four releases and of release 1.4's floorplan, eight threads a stage
     - 18.1 min (22:03 to 22:21)
   * - final DEFs against the development build of run r22 (sha256)
     - equal, all four
   * - committed views and pictures
     - unchanged (``git status`` of the clone empty after the builds)
   * - sign-offs of 1.0 and 1.1, side by side
     - SIGNOFF PASS, 30 and 31 checks, record included; ended 23:08 and 23:09
   * - sign-offs of 1.3.2 and 1.4.1, side by side
     - SIGNOFF PASS, 31 and 31 checks, record included; ended 00:05 and 00:01
   * - reports, further checks and own checks of the four
     - every check passed (tree target, insertion and skew, reset, scan shift, gated and SLVT shares, power
       ratios, floorplan, equivalence, spares, port hold, names, feed points, the bench runs and their cases);
       00:05 to 00:50
   * - whole call
     - 166.6 min, exit 0; at most 40.0 GB in use (the first pair of sign-offs)

Every figure of the four sign-offs equals the recorded one (setup at SS: 1.0 +43.2 ps, 1.1 +22.8 ps, 1.3.2
+48.0 ps, 1.4.1 +31.4 ps; hold at FF +7.4, +7.4, +4.2 and +3.9 ps; clock latency 231.6, 231.6, 229.8 and
235.5 ps), and each ``record`` check found its figures within 2% of ``runs/signoff.csv``.

Not done
--------

Releases 1.2, 1.3, 1.3.1 and 1.4 are not part of this call; they are built and signed off at commit 6e9c1ec.
