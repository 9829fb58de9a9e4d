Run 17: DRC on every window of releases 1.1 and 1.2
===================================================

Sign-off's drc check runs the flow's deck on a draw of 80 of the die's 400
windows, favouring windows with more signal wires, so draws by ``--seed``
can't reach every window in the time this machine has (run 14). This run
takes the rest of each layout through the same deck with the project's own
script, ``scripts/drc_own_windows.py``, which stands in for the windows that
sign-off did not run. The verdict on the windows that sign-off ran stays
sign-off's.

How the windows are run
-----------------------

The script places the windows of the given sign-off run folders on the grid
of 25 by 16 windows (9.6768 by 9.45 um), and takes every other window as
not covered. For each of those it writes a clip of the GDS with every shape
within 1 um of the window, the cell hierarchy kept, and every tap cell
within 30 um, so that the latch-up rule sees the taps that the window's
active areas see. It runs the flow's deck, in place in the flow's platform
folder, on each clip, six at a time, and keeps the markers whose centre
lies inside the window. A marker that the deck writes inside a cell is
counted at every placement of that cell. The 1 um margin covers the deck's
widest reach apart from the latch-up rule (1 um for the M8 and M9 spacing
and width rules).

A rule counts as stock when it appears in the ``violations.txt`` of a
sign-off run of the same GDS whose drc check passed, because sign-off notes
that those markers "lie in rules that stock blocks break too, and are not
judged". The script fails when a marker of any other rule lies inside a
window that it ran.

It was seen to fail. On a copy of the 1.1 GDS with one M2 box 12 nm wide
(the rule asks for 18 nm) added in window 19,4, which sign-off had not run,
its run of that window exited 1 and named the rule, while the unchanged GDS
passed there:

.. code-block:: text

   drc_own_windows: markers of rules that sign-off did not name stock: 1
     M2.W.1 185.5500 40.0350 185.8500 40.0470 window 19,4
   drc_own_windows: DRC OWN WINDOWS FAIL: 1 markers in 1 rules that sign-off did not name stock

It exits 2 on an empty run folder, on a run folder of another GDS, on a
klayout failure and on a missing report. On five windows that sign-off had
run on the 1.1 layout (15,4 among the lanes, 0,4 at the die's west edge,
2,9 next to an SRAM, 0,14 and 24,2 over SRAMs), its count inside each
window equalled sign-off's distinct markers there in every rule. Sign-off's
window files over the SRAMs also hold the macros' LEF pin shapes, which the
final GDS does not, so the script does not check spacing between an SRAM
pin and a wire.

Release 1.1
-----------

Sign-off's deck has now run on nine draws of the 1.1 layout: the release
run's, seeds 2 to 5 (run 13), and seeds 23, 15, 11 and 14, chosen from the
cut draws of run 14 as the ones that reached the most windows not yet run.
Each passed, 3 of 3 items, with 45,657 to 50,073 markers in 13 to 15 stock
rules. Together they ran 279 of the 400 windows:

.. code-block:: text

   $ $PYTHON_EXE scripts/drc_windows.py release drc_seed2 drc_seed3 drc_seed4 drc_seed5 \
         drc_seed23 drc_seed15 drc_seed11 drc_seed14
   release: 80 windows
   drc_seed2: 80 windows
   drc_seed3: 80 windows
   drc_seed4: 80 windows
   drc_seed5: 80 windows
   drc_seed23: 80 windows
   drc_seed15: 80 windows
   drc_seed11: 80 windows
   drc_seed14: 80 windows
   distinct windows over 9 runs: 279 of 400

The script ran the other windows against the seven draws that had finished
when it started (260 windows; seed 11 and seed 14 finished later, so some
windows were run twice). Its run of 140 windows took 15.6 minutes:

.. code-block:: text

     rule                          markers  windows  stock
     GATE.ACTIVE.S.4                     0        0  yes
     GATE.S.1                           22        1  yes
     LIG.LISD.S.7                      172        2  yes
     LIG.S.4-5                        2175       47  yes
     M1.S.2                           2223       47  yes
     M4.S.3                              5        4  yes
     M4.S.4                              3        3  yes
     M4.S.5                            498       41  yes
     M5.S.5                            142       28  yes
     V0.S.1                             89       14  yes
     V1.S.4                              2        1  yes
     V2.M3.AUX.2                      2921       56  yes
     V4.M5.AUX.2                     11875      140  yes
     V5.M6.AUX.2                      5080      140  yes
     V6.M7.AUX.2                     11556      140  yes
   drc_own_windows: done in 935 s
   drc_own_windows: DRC OWN WINDOWS PASS: every marker in the 140 windows lies in a rule that sign-off named stock

No latch-up (ACTIVE.LUP.1) marker was found, with the taps within 30 um in
each clip. So every one of the 400 windows of the 1.1 layout has been
through the deck: 279 in sign-off's runs and the other 121 in the script's
(19 of its 140 windows were also in seeds 11 and 14).

Release 1.2
-----------

Sign-off's deck ran on the release draw of the grade's layout, 80 windows,
in the whole sign-off of run 16 (3 of 3 items passed, 45,741 markers in 13
stock rules). The script ran the other 320 in 53 minutes, on a machine that
the release runs also loaded, and failed:

.. code-block:: text

     rule                          markers  windows  stock
     GATE.ACTIVE.S.4                     1        1  no
     GATE.S.1                           55        4  yes
     LIG.LISD.S.7                      484       19  yes
     LIG.S.4-5                       12074      213  yes
     M1.S.2                          12874      214  yes
     M4.S.3                             98       47  yes
     M4.S.4                             48       29  yes
     M4.S.5                           6266      216  yes
     M5.S.5                           1433      150  yes
     V0.S.1                            342       85  yes
     V1.S.4                              8        5  no
     V2.M3.AUX.2                     12465      224  yes
     V4.M5.AUX.2                     32514      320  yes
     V5.M6.AUX.2                     27731      320  yes
     V6.M7.AUX.2                     27548      320  yes
   drc_own_windows: done in 3202 s
   drc_own_windows: markers of rules that sign-off did not name stock: 9
     GATE.ACTIVE.S.4 44.9110 146.7720 44.9160 146.8530 window 4,15
     V1.S.4 3.0220 21.7618 3.0420 21.7803 window 0,2
     V1.S.4 74.7880 17.9818 74.8080 18.0003 window 7,1
     V1.S.4 101.6800 18.5218 101.7000 18.5403 window 10,1
     V1.S.4 102.8680 19.0618 102.8880 19.0803 window 10,2
     V1.S.4 101.0320 21.7618 101.0520 21.7803 window 10,2
     V1.S.4 97.6300 20.1418 97.6500 20.1603 window 10,2
     V1.S.4 101.1400 21.4198 101.1600 21.4383 window 10,2
     V1.S.4 138.2220 57.5998 138.2420 57.6183 window 14,6
   drc_own_windows: DRC OWN WINDOWS FAIL: 9 markers in 2 rules that sign-off did not name stock

The nine markers lie in GATE.ACTIVE.S.4 and V1.S.4, which sign-off had
named stock on the 1.1 layout but which the one draw of the grade's layout
did not reach. Sign-off itself then ran two more draws of the grade's
layout, seeds 12 and 27, which the cut draws of run 14 showed to reach those
windows on 1.1 (``signoff run signoff/mfit_1g25.toml --only drc --seed N -j
3``, 17 and 16 minutes). Both passed, 3 of 3 items, with 47,344 markers in
15 stock rules and 46,107 in 14, and ran windows 4,15, 7,1, 10,2 and 14,6,
which hold seven of the nine markers. The script's run of the six windows
against the three sign-off runs found its counts equal to sign-off's in
those four windows, and passed on the other two:

.. code-block:: text

   drc_own_windows: window 4,15, which sign-off ran: markers inside it, here and in sign-off
     GATE.ACTIVE.S.4                    1         1
   drc_own_windows: window 7,1, which sign-off ran: markers inside it, here and in sign-off
     V1.S.4                             1         1
   drc_own_windows: window 10,2, which sign-off ran: markers inside it, here and in sign-off
     V1.S.4                             4         4
   drc_own_windows: window 14,6, which sign-off ran: markers inside it, here and in sign-off
     V1.S.4                             1         1
   drc_own_windows: DRC OWN WINDOWS PASS: every marker in the 2 windows lies in a rule that sign-off named stock

The three sign-off draws ran 175 windows of the grade's layout, and the
script ran the other 225 within its 320, so every one of the 400 windows
has been through the deck, with no marker in a rule that sign-off judges.
No latch-up (ACTIVE.LUP.1) marker was found.

What was not checked
--------------------

Sign-off's windows over the SRAMs hold the macros' LEF pin shapes, and the
final GDS does not, so the script checks no spacing between an SRAM pin
and a wire in the windows that it ran. The markers of the stock rules are
counted and not judged, by sign-off and by the script alike. The script's
windows are the project's own check and not sign-off's verdict.
