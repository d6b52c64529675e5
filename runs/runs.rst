Runs
====

Each row is one run of the flow. Slack is at SS with 5% OCV and 28 ps of setup uncertainty. Hold is timed only once
the clock tree is built. The standard-cell and SRAM areas are those that the stage reports, and the core and die
areas are those of the floorplan (the core is the die less the 1.08 um supply ring on each side).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - standard cells (um2)
     - SRAMs (um2)
     - core (um2)
     - die (um2)
     - record
   * - r01
     - 4cb10be
     - synthesis, 16 taps
     - +17 (estimate)
     - 0 (estimate)
     - not timed
     - n/a
     - n/a
     - 7,405
     - 4,799
     - not sized
     - not sized
     - :doc:`r01_trial_synthesis`
   * - r02
     - 4cb10be
     - detailed placement
     - +62.1
     - 0
     - not timed
     - n/a
     - n/a
     - 8,607 (53.5% of the core with the SRAMs)
     - 4,799
     - 25,058
     - 25,766
     - :doc:`r02_trial_placement`
   * - r03
     - 6a75bb1
     - whole sign-off
     - +55.8
     - 0
     - +9.0 (shift, FF)
     - 0
     - 2,656 (M7.W.2)
     - 9,559 (57.3% of the core with the SRAMs)
     - 4,799
     - 25,058
     - 25,766
     - :doc:`r03_first_signoff`
   * - r04
     - f14a33c
     - grid, routing, timing and IR groups of the sign-off
     - +33.4
     - 0
     - +13.1
     - 0
     - 0
     - 9,559 (57.3% of the core with the SRAMs)
     - 4,799
     - 25,058
     - 25,766
     - :doc:`r04_power_grid`
   * - r05
     - f14a33c
     - whole sign-off, SIGNOFF PASS
     - +21.8
     - 0
     - +9.6 (shift, FF)
     - 0
     - 0
     - 9,316
     - 4,799
     - 25,058
     - 25,766
     - :doc:`r05_signoff`
   * - r06
     - 00eca48 with the changes of 601c223
     - clock tree to the routed ECO stage, eight variants
     - +15.0 to +25.5 (flow)
     - 0
     - +7.8 to +9.8 (flow)
     - 1 to 9 tracks, resolved
     - 0 or 1 (router)
     - 55,929 to 62,386 cells (count, not area)
     - 4,799
     - 25,058
     - 25,766
     - :doc:`r06_closure`
   * - r07
     - bf87f98
     - make signoff from a clean clone; failed on ``rebuilt``
     - +43.2
     - 0
     - +7.4 (FF)
     - 2 tracks, resolved
     - 0
     - 8,761
     - 4,799
     - 25,058
     - 25,766
     - :doc:`r07_clean_run`
   * - r08
     - 7b4c790
     - make signoff from a clean clone, SIGNOFF PASS
     - +43.2
     - 0
     - +7.4 (FF)
     - 2 tracks, resolved
     - 0
     - 8,761
     - 4,799
     - 25,058
     - 25,766
     - :doc:`r08_release`
   * - r09
     - 9d0fd91
     - make signoff from a clean clone, SIGNOFF PASS, same layout as r08
     - +43.2
     - 0
     - +7.4 (FF)
     - 2 tracks, resolved
     - 0
     - 8,761
     - 4,799
     - 25,058
     - 25,766
     - :doc:`r08_release`
   * - pr1
     - fe83d8a
     - empty parent with both copies from the 1.0 abstract, routed
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router), 254 of 254 pins reached
     - n/a
     - n/a
     - n/a
     - 475.20 x 181.44 um parent
     - :doc:`parent_route`
   * - r10
     - 4e285d8
     - release 1.1: ECO on the 1.0 database; make signoff of both releases from a clean clone, SIGNOFF PASS for both
     - +22.8
     - 0
     - +7.4 (FF)
     - 0 (incremental)
     - 0
     - 8,760
     - 4,799
     - 25,058
     - 25,766
     - :doc:`r10_eco_luma`
   * - r11
     - e865b5b
     - release 1.1's routed database timed at 820 ps, and a swap-only trial on it (r13 and r14 repeat it)
     - -114.2 (layout tool; -2.9 after 2,100 SLVT swaps)
     - -20,030
     - not timed
     - n/a
     - n/a
     - as r10
     - 4,799
     - 25,058
     - 25,766
     - :doc:`r11_grade_survey`
   * - r12a to r12h
     - trials, development build
     - release 1.2: the grade from synthesis at 820 ps to GDS, eight trials
     - +12.6 to +44.9 (layout tool); r12h +57.9 (sign-off)
     - 0
     - +6.8 (FF, r12h sign-off)
     - 0
     - 0 (r12g, r12h)
     - 9,106 (r12h)
     - 4,799
     - 25,058
     - 25,766
     - :doc:`r12_grade`
   * - r13
     - 94c8699
     - releases 1.0, 1.1 and 1.2: make signoff from a clean clone; SIGNOFF PASS for all three, the own checks of
       1.2 stopped by a race between the parallel checks on a shared stamp; run stopped
     - +57.9 (1.2)
     - 0
     - +6.8 (1.2, FF)
     - 0
     - 0
     - 9,106 (1.2)
     - 4,799
     - 25,058
     - 25,766
     - :doc:`r14_release_1.2`
   * - r14
     - e865b5b
     - releases 1.0, 1.1 and 1.2: make signoff of all three from a clean clone
     - +57.9 (1.2)
     - 0
     - +6.8 (1.2, FF)
     - 0
     - 0
     - 9,106 (1.2)
     - 4,799
     - 25,058
     - 25,766
     - :doc:`r14_release_1.2`
   * - r15
     - d1da097
     - releases 1.0, 1.1 and 1.2: make signoff from a clean clone, alone on the machine; SIGNOFF PASS for 1.1
       and 1.2, the 1.0 sign-off stopped by the out-of-memory killer with three sign-offs side by side; run
       stopped
     - +57.9 (1.2)
     - 0
     - +6.8 (1.2, FF)
     - 0
     - 0
     - 9,106 (1.2)
     - 4,799
     - 25,058
     - 25,766
     - :doc:`r16_release_1.2`
   * - r16
     - ea80760
     - releases 1.0, 1.1 and 1.2: make signoff from a clean clone, two sign-offs side by side and the third
       beside the own checks; SIGNOFF PASS for all three and every own check passed, 109.5 min
     - +57.9 (1.2)
     - 0
     - +6.8 (1.2, FF)
     - 0
     - 0
     - 9,106 (1.2)
     - 4,799
     - 25,058
     - 25,766
     - :doc:`r16_release_1.2`
   * - r17
     - ab7ccf2, 81e5277
     - releases 1.3 and 1.3.1 in the working build, each signed off on its own: 1.3 SIGNOFF FAIL on the tree's
       latency with the trunk at the root (238.5 ps), then SIGNOFF PASS with it at the pin; 1.3.1 SIGNOFF FAIL
       on one item, ``frozen`` ``layer/M1`` (V1 vias counted as M1), since made a tool item in
       ``signoff/pending``
     - +39.4 (1.3)
     - 0
     - +7.0 (1.3, FF)
     - 0
     - 0
     - 9,152 (1.3)
     - 4,799
     - 25,058
     - 25,766
     - :doc:`r17_spares`
   * - r18
     - fb73f92
     - releases 1.0 to 1.3.1: make signoff from a clean clone, two sign-offs at a time; SIGNOFF PASS for 1.0,
       1.1, 1.2 and 1.3, SIGNOFF OPEN for 1.3.1 (its pending tool item), on layouts equal to r16's and r17's;
       every further and own check passed, 239.6 min
     - +39.4 (1.3)
     - 0
     - +7.0 (1.3, FF)
     - 0
     - 0
     - 9,152 (1.3)
     - 4,799
     - 25,058
     - 25,766
     - :doc:`r18_release_1.3`
   * - r19
     - 188be6d
     - release 1.3.1 on r18's layout with the ``[frozen]`` exception of 23 nets, development build:
       ``--only frozen`` PASS, the seven new nets alone FAIL, whole sign-off SIGNOFF PASS (31 checks)
     - +39.4
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 9,152
     - 4,799
     - 25,058
     - 25,766
     - :doc:`r19_eco2_frozen`
   * - r20
     - 5bb5b08
     - release 1.4, ``shale_blc_cover``, development build: five layouts (spare radius, pin order, ``ring_clk``
       delay, clock root cell), SIGNOFF PASS (29 checks) on the last, every own check passed; a clean clone
       rebuilt its layout and those of 1.0 to 1.3.1 byte for byte
     - +27.4
     - 0
     - +1.3 (FF)
     - 0
     - 0
     - 8,841
     - 3,394
     - 22,530
     - 23,202
     - :doc:`r20_cover`
   * - r21
     - 5bb5b08
     - clean clone: the six releases built from an empty build folder in 31.1 min, 1.0 to 1.3.1 equal to r18's
       final DEFs and 1.4 to r20's; sign-offs of 1.4 (SIGNOFF PASS, 30 checks) and 1.3.1 (SIGNOFF PASS, 31
       checks) in that build
     - +27.4 (1.4)
     - 0
     - +1.3 (1.4, FF)
     - 0
     - 0
     - 8,841 (1.4)
     - 3,394
     - 22,530
     - 23,202
     - :doc:`r21_clean_build`
   * - r22
     - 9b0b7d1
     - releases 1.3.2 and 1.4.1, development build from an empty folder: the six releases rebuilt at bf14fe2,
       the grid read order, the DEF comparison and port hold mended; 1.3.2 SIGNOFF PASS (30 checks), 1.4.1
       SIGNOFF PASS (30 checks) on 1.4's die; every own check of both passed
     - +48.0 (1.3.2), +31.4 (1.4.1)
     - 0
     - +4.2 (1.3.2, FF), +3.9 (1.4.1, FF)
     - 0
     - 0
     - 9,150 (1.3.2), 8,789 (1.4.1)
     - 4,799 (1.3.2), 3,394 (1.4.1)
     - 25,058 (1.3.2), 22,530 (1.4.1)
     - 25,766 (1.3.2), 23,202 (1.4.1)
     - :doc:`r22_grid_reads`
   * - r23
     - acfaf52
     - clean clone: one ``make signoff`` of 1.0, 1.1, 1.3.2 and 1.4.1 from an empty build folder in 166.6 min,
       exit 0: SIGNOFF PASS for all four (record included) and every further and own check passed; final DEFs
       equal to run r22's; at most 40.0 GB
     - +48.0 (1.3.2), +31.4 (1.4.1)
     - 0
     - +4.2 (1.3.2, FF), +3.9 (1.4.1, FF)
     - 0
     - 0
     - 9,150 (1.3.2), 8,789 (1.4.1)
     - 4,799 (1.3.2), 3,394 (1.4.1)
     - 25,058 (1.3.2), 22,530 (1.4.1)
     - 25,766 (1.3.2), 23,202 (1.4.1)
     - :doc:`r23_clean_signoff`
   * - r24
     - 7f97b63
     - releases 1.3.3 and 1.4.2, development build: the window hold on 1.3.2 and 1.4.1, run ``window_tail``, the
       port hold step widened to 4 ps; 1.3.3 SIGNOFF PASS (30 checks), 1.4.2 SIGNOFF PASS (30 checks), both with
       ``--record``; every further and own check of both passed; a repeat with the record compared: 1.4.2
       SIGNOFF PASS (31 checks), 1.3.3 all but ``gatesim`` (one netlist run past 20 minutes), which then passed
       alone
     - +35.5 (1.3.3), +42.7 (1.4.2)
     - 0
     - +6.6 (1.3.3, FF), +4.4 (1.4.2, FF)
     - 0
     - 0
     - 9,175 (1.3.3), 8,816 (1.4.2)
     - 4,799 (1.3.3), 3,394 (1.4.2)
     - 25,058 (1.3.3), 22,530 (1.4.2)
     - 25,766 (1.3.3), 23,202 (1.4.2)
     - :doc:`r24_window_rows`
   * - r25
     - b117d93
     - simulation of releases 1.3.3 and 1.4.2 only, no layout: run ``window_tail`` at every panel width with a
       probe of the filter's last grid write and of line 31; 2,642 runs, all ``BENCH PASS``; last grid write
       at most 75 C + 47 cycles after the frame's last pixel, held line 31 at most 75 C + 49
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`r25_tail_bound`
