r15 and r16: the three releases signed off in one call
======================================================

Run r16 is one ``make signoff`` in a clean clone of commit ea80760, with an empty build folder under
``/var/cache`` and nothing else running on the machine. It exited 0 after 109.5 minutes (wall; 1,105 minutes
of user time): SIGNOFF PASS for ``signoff/shale_blc.toml`` (30 checks), ``signoff/shale_blc_eco1.toml`` (31
checks) and ``signoff/shale_blc_1220.toml`` (31 checks), and every own check of the three releases passed in
the same call. It is the signed-off run of release 1.2.

Run r15, the same call at commit d1da097 (the layout and flow of r14), also had the machine to itself, and
lost the sign-off of release 1.0 to the kernel's out-of-memory killer. Commit ea80760 changes only the order in
which ``make signoff`` starts the sign-off runs, for the machine's memory; r16 is the result.

r15: three sign-offs side by side outgrow the memory
----------------------------------------------------

r15 built the three layouts in 11 minutes and started the three sign-off runs side by side at 13:15, on five
cores each, as r13 and r14 did. A sampler of ``free`` every 30 seconds read 0.8 GB in use at 13:14:38, then
12, 22, 34, 40 and 42.0 GB at 13:19:08 (6.4 GB available). The kernel then stopped the main process of the 1.0
sign-off (7.0 GB resident), and the call went on with two. The 1.1 and 1.2 sign-offs gave SIGNOFF PASS (31
checks each, at 14:10 and 14:11); with two of them the machine held 20 to 32 GB. The reports, the further checks
of 1.1 and 1.2 and the first own checks of the three releases passed. The run was stopped by hand at 14:27,
during the power-ratio simulations, to start r16.

In r14 the 1.1 sign-off was stopped the same way, and a CI run and a DRC draw shared the machine then. r15
shows that the three sign-offs alone reach the machine's 47 GB in their first minutes: a sign-off's main
process holds 7 to 11 GB, and each check that it runs beside it adds up to 1.5 GB. r13 passed in the same
configuration by the timing of those peaks, not by a margin.

The change
----------

``make signoff`` now runs the sign-offs of releases 1.0 and 1.1 side by side on seven cores each, and then the
sign-off of release 1.2 on five cores beside the reports, the further checks of 1.1 and 1.2 and the own checks
of the three releases (three jobs of two checks of two threads), which read no sign-off result. Each failure is
written to a file of its own, the rest still runs, and the call fails at the end if any sign-off, report or own
check failed. No script, constraint, configuration or layout changed.

r16
---

.. list-table::
   :header-rows: 1

   * - phase
     - time (wall)
     - memory in use, peak (sampled every 20 s)
   * - build: 1.0 from the RTL to GDS and views, the 1.1 ECO and views, the grade from its synthesis to GDS and views
     - 14:27 to 14:37, 10 min
     - 2.6 GB
   * - sign-offs of 1.0 and 1.1, seven cores each
     - 14:37 to 15:19: 41.1 min (1.0) and 42.5 min (1.1)
     - 39.4 GB (8.9 GB available) at 14:44
   * - sign-off of 1.2 on five cores, beside the reports, further checks and own checks
     - 15:19 to 16:16: 56.6 min; the checks ended before it
     - 24.5 GB
   * - whole call
     - 109.5 min, exit 0
     -

The peak of the first phase leaves 8.9 GB, less than one more sign-off needs. The call takes 4 minutes less
than r14's 113, because the checks no longer wait for the slowest sign-off.

Layouts
-------

The final DEFs of the three releases equal those of r14 byte for byte (compared with ``cmp`` in the two build
folders): 1.0 and 1.1 therefore equal r10's, and 1.2 equals trial r12h's. Every figure of the three
``report.json`` files equals r14's but ``rtl_simulation_s``, a time that the sign-off records: 31.1, 34.5 and
33.3 s for 1.0, 1.1 and 1.2 (r14: 28.1, 31.0 and 29.1 s).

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

The excerpt of the 1.2 sign-off is ``runs/signoff_1.2.txt``. The other figures of release 1.2 (throughput,
clock, power, drop, cells) are those given in the run record *r14: releases 1.0, 1.1 and 1.2 in one call*,
since the layout and the figures are the same.

Own checks
----------

Every own check of the three releases passed in r16, with r14's figures:

* floorplan, outline, pins, layers and chains: 0 failed for each release; each bad floorplan case failed with 8;
* clock at SS over 8,805 register and 9 SRAM clock pins: insertion 252.2 ps and skew 35.9 ps (1.0, 1.1),
  250.3 ps and 30.6 ps (1.2), against 350 and 80 ps;
* tree target of 1.2: mean arrival 235.2 ps at SS, 173.3 at TT and 138.7 at FF, each within 5 ps of 231.6,
  171.2 and 137.7 ps; the case 20 ps late failed;
* four-state reset, RTL and netlist of each release: 4,147 ``clk`` and 387 ``ring_clk`` cycles, 0 unknown;
* scan shift: 16 chains, 1,358 cycles, 0 failed, for each release;
* gated flops 98.9% (10,227 of 10,344), SLVT 0 cells, for each release;
* power ratios: half load 53.8% and idle 6.0% of full (1.0, 1.1), 53.6% and 5.7% (1.2, at 820 ps);
* further checks: the placed netlists of 1.1 and 1.2 EQUIVALENT to their patched RTL, the 1.2 LEF equal to
  1.1's, the ECO's cell breakdown 143 removed and 159 added, the exception list naming the 143 removed cells,
  the views checks of 1.1 and 1.2 (every port slack of the empty parent within 30 ps of the block's, in both
  modes);
* 22 bad cases failed as they should.
