r14: releases 1.0, 1.1 and 1.2 in one call
===========================================

Run r14 is one ``make signoff`` in a clean clone of commit e865b5b, with an empty build folder under
``/var/cache``. It built release 1.0 from the RTL to GDS and its views, the 1.1 ECO on 1.0's final database and
its views, and release 1.2 from its own synthesis to GDS and its views; then ran the three sign-off
configurations side by side on five cores each, the reports and the further checks of 1.1 and 1.2, and the
own checks of the three releases side by side, two jobs of two threads each. It took 113 minutes and exited 2, because of the 1.1 sign-off.

The sign-off of release 1.1 in r14 did not finish: the kernel's out-of-memory killer stopped it about eight
minutes in (11.4 GB resident), while a CI run of ``make ci`` and a sampled DRC draw ran on the machine beside
the call, and it left no report. The 1.0 and 1.2 sign-offs and everything after them ran to the end. The 1.1
sign-off was then run alone in the same clone and build folder (``signoff run signoff/shale_blc_eco1.toml -j
4``): SIGNOFF PASS, 31 checks, with the goals and the recorded figures of r10 (66 minutes on four cores). A
sign-off run holds up to about 11 GB here (the stopped one 11.4 GB), so the three side by side take most of the
machine's 47 GB, and nothing else should run beside ``make signoff``.

Run r13, the same call at commit 94c8699, built the same three layouts and gave SIGNOFF PASS for all three
configurations in one call, but the own checks of release 1.2 stopped at once: the checks of 1.1 and 1.2 both
walk the stamps of the 1.0 build, and two of them wrote ``build/stamps/eco.sha.new`` at the same time
(``mv: cannot stat``). Commit e865b5b writes each new stamp under a name of its own; nothing else changed, and
r13 was stopped.

So no single call has yet given SIGNOFF PASS for the three configurations together with every own check: r13
gave the three verdicts, r14 the own checks and the 1.0 and 1.2 verdicts, and the separate run the 1.1
verdict on r14's build.

Layouts
-------

The final DEF of release 1.0 equals run r10's byte for byte, and so does the final DEF of release 1.1. The final
DEF of release 1.2 equals that of trial r12h in the development build, whose sign-off recorded the figures of
``runs/signoff.csv``, and that of r13.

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
     - stopped in the call (out of memory); run alone in the same build: PASS, 31 checks
     - +22.8 / +4,745.8
     - +7.4
   * - ``signoff/shale_blc_1220.toml`` (1.2)
     - PASS, 31 checks (the same figures as r13 and as trial h, within the recorded figures)
     - +57.9 / +4,703.8
     - +6.8

Release 1.2
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, TT, FF (func)
     - +57.9, +185.3, +238.2 ps
   * - hold slack at FF, TT, SS (func and shift)
     - +6.8, +13.1, +23.8 ps
   * - mean clock arrival at the registers, skew, clock slew (sign-off, SS)
     - 234.3 ps (goal 226.6 to 236.6 ps), 26.0 ps, 28.8 ps
   * - throughput and latency, bench ``workload`` at 820 ps
     - 1.219 Gpixel/s (goal at least 1.215), 18 cycles
   * - power at TT (``workload`` at 820 ps), SRAMs, leakage
     - 69.0 mW, 46.6 mW, 1.1 mW
   * - static drop
     - VDD 1.60%, VSS 1.48%
   * - cells
     - 50,103 synthesized, 55,867 placed; standard-cell area 9,106 um2
   * - frozen against release 1.1
     - ports, pins, pin order and outline kept
   * - DRC, LVS, router
     - 0 judged markers in the 55 windows of the default draw (145,625 stock markers in 20 rules, not judged),
       LVS pass, 0 router violations
   * - equivalence
     - the placed netlist proved EQUIVALENT to the patched RTL (``make grade-equivalence``)
   * - abstract
     - equal to release 1.1's, byte for byte (``make grade-views-check``)

The 820 ps survey of the 1.1 database (run record r11) ran again in this call and gave the same figures.

Own checks
----------

Every own check of the three releases passed in r14. For release 1.2 (``make grade-checks`` in its copy):

* floorplan, outline, pins, layers and chains: 0 failed;
* clock at SS over 8,805 register and 9 SRAM clock pins: insertion 250.3 ps (at most 350), skew 30.6 ps (at most 80);
* tree target: mean arrival 235.2 ps at SS, 173.3 at TT, 138.7 at FF, each within 5 ps of 231.6, 171.2 and 137.7 ps; the case 20 ps late fails;
* four-state reset, RTL and netlist: 0 unknown;
* scan shift: 16 chains, 1,358 cycles, 0 failed;
* gated flops 98.9%, SLVT 0 of 55,867 cells;
* power ratios at 820 ps (routed, extracted, TT, standard cells): half load 53.6%, idle 5.7% of 22.86 mW (``runs/power_ratios_1.2.txt``).

Releases 1.0 and 1.1 gave the figures of r10: insertion 252.2 ps and skew 35.9 ps, 16 chains shifted, 0 unknown after reset, 98.9% gated, 0% SLVT, half load 53.8% and idle 6.0% of 18.96 mW. Each check's bad case failed as it should.
