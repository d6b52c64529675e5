DRC draws on releases 1.1 and 1.2
=================================

The sign-off's ``drc`` check runs the kit's deck on a sample of the die: 55 of its 273 windows of about
10 x 10 um (21 columns by 13 rows), drawn by a seed. ``--seed N`` draws other windows. Each draw below is one
``signoff run CONFIG --only drc --seed N --out FOLDER``, in a folder of its own, as ``make drc-draws`` runs it,
and ``flow/drc_windows.py`` (``make drc-windows``) places each draw's windows on the grid from the clips that
the check leaves in ``FOLDER/drc/windowN.gds`` and reads the markers from the check's report and
``violations.txt``. The reports do not list the windows by name; the clips do, and every one of them was
placed (a draw without clips fails the count).

Release 1.1
-----------

The layout is run r10's: the draws ran in a clone of commit 4e285d8 whose build folder is r10's own, so they
read the signed-off GDS. The first draw is the sign-off run of r10 itself (its default seed); thirteen more,
seeds 1 to 10 and 13 to 15, followed on four cores each.

.. list-table::
   :header-rows: 1

   * - draw
     - new windows
     - windows covered
     - judged markers
     - stock markers (not judged)
   * - r10 (default)
     - 55
     - 55
     - 0
     - 145,380
   * - seeds 1, 2, 3, 4
     - 36, 25, 17, 14
     - 147
     - 0
     - 146,344 to 150,759
   * - seeds 5 to 10
     - 8, 8, 7, 7, 7, 5
     - 189
     - 0
     - 143,247 to 149,184
   * - seeds 13, 14, 15
     - 5, 4, 0
     - 198
     - 0
     - 144,782 to 153,030

Fourteen draws covered 198 of the 273 windows; 75 were never drawn. Every draw had 0 markers in the rules that
the check judges.

Release 1.2
-----------

The layout is that of runs r14 and r16 (the same final DEF as trial r12h and run r13). The default draw is r16's
own sign-off; r12h, r13 and r14 drew the same 55 windows and found the same 145,625 stock markers. Seeds 1, 2
and 3 ran on three cores each in a clone of commit f819883 (whose release 1.2 layout is the same) with a copy of
trial h's final DEF and GDS, while other work shared the machine. Seeds 4 to 15 ran after r16, with ``make
drc-draws DRC_CONFIG=signoff/shale_blc_1220.toml`` in r16's clone (commit ea80760) and build folder, so they
read the signed-off GDS: three draws side by side on five cores each, 11 to 12 minutes a draw.

.. list-table::
   :header-rows: 1

   * - draw
     - new windows
     - windows covered
     - judged markers
     - stock markers (not judged)
   * - r16 (default)
     - 55
     - 55
     - 0
     - 145,625
   * - seeds 1, 2, 3
     - 36, 26, 20
     - 137
     - 0
     - 145,920 to 153,230
   * - seeds 4 to 9
     - 12, 10, 7, 7, 7, 9
     - 189
     - 0
     - 143,209 to 151,910
   * - seeds 10 to 15
     - 4, 0, 2, 1, 4, 0
     - 200
     - 0
     - 143,135 to 154,000

Sixteen draws covered 200 of the 273 windows; 73 were never drawn, 61 of them in rows 0 to 3.

Every draw passed: no marker in a judged rule. The stock markers lie in the 18 to 20 rules that the kit's stock
blocks break too, which the check counts and does not judge; ``runs/drc_windows_1.1.txt`` and
``runs/drc_windows_1.2.txt`` (written by ``flow/drc_windows.py``) give each draw's windows and its stock
markers by rule.

Why the sample does not close
-----------------------------

The draws do not take the windows evenly. Of the 75 windows of release 1.1 that no draw took, 57 lie in rows 0
to 3 (release 1.2: 61 of 73), the band along the south edge where the eight SRAMs stand as black boxes 28 to
42 um tall with only their pins drawn; the rest are at the west, east and north edges. The later draws added
few windows or none (seed 15 none, on either release; on 1.2 seeds 10 to 15 added 11 together), so more draws
of the same kind would not reach every window in the time of a session. The windows under the SRAMs hold little but the SRAMs' pins, the pin channels and the M8 straps over them;
their DRC stays open.

Releases 1.3 and 1.3.1
----------------------

The draws ran in run r18's clone and build, on the layouts that r18 signed off (equal to r17's): the default
draw of each r18 sign-off and seeds 1 and 2, each ``make drc-draws`` on four cores while r18's own checks ran
beside them (about 14 minutes a draw).

.. list-table::
   :header-rows: 1

   * - release
     - draws
     - new windows
     - windows covered
     - judged markers
     - stock markers (not judged)
   * - 1.3
     - r18 (default), seeds 1, 2
     - 55, 37, 25
     - 117
     - 0
     - 146,010 to 153,713
   * - 1.3.1
     - r18 (default), seeds 1, 2
     - 55, 37, 25
     - 117
     - 0
     - 146,024 to 153,727

A seed draws the same windows on both layouts, since the die is the same. The change of 1.3.1 lies in the 20
windows of columns 16 to 19 and rows 2 to 6; six of them were drawn (18,2 18,3 18,4 18,6 19,2 19,4), all clean.
The windows of each draw are in ``runs/drc_windows_1.3.txt`` and ``runs/drc_windows_1.3.1.txt``. The other 156
windows of each layout were not drawn; further seeds, as for 1.1 and 1.2, were not run.

Release 1.4
-----------

The derivative's die, 192.67 x 120.42 um, holds 260 windows (20 columns by 13 rows), as the check's note says;
``make drc-windows`` now takes the die from the configuration's DEF and the grid from ``DRC_GRID``
(``DRC_GRID="20 13"`` for 1.4), and fails when the grid holds another number of windows than the check names
(its case, a grid of one window, fails so). The draws ran on run r20's layout in the development build, on four
cores each, side by side; the first is r20's sign-off run itself.

.. list-table::
   :header-rows: 1

   * - draws
     - new windows
     - windows covered
     - judged markers
     - stock markers (not judged)
   * - r20 (default), seeds 1, 2
     - 52, 34, 27
     - 113
     - 0
     - 128,970 to 135,676

The windows of each draw are in ``runs/drc_windows_1.4.txt``. The other 147 windows were not drawn.
