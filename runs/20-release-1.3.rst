Run 20: release 1.3, DRC on every window and the release runs
==============================================================

This run takes the flow's DRC deck to every one of the 400 windows of
release 1.3's GDS and repeats the release's sign-off on clean checkouts of
the release commit, 9fa14c3.

DRC on every window
-------------------

Sign-off's drc check runs the deck on a draw of 80 of the die's 400
windows, and ``--seed`` draws others. This was tried again for release 1.3,
and the command has not changed. Sign-off ran three draws of the release
GDS (sha256 85033d68…), each passing 3 of 3 items with no marker in a
judged rule: the default draw in the whole sign-off of run 19 (run folder
``r19a``, 45,583 markers in 14 stock rules), and seeds 12 and 27 (``signoff
run signoff/mfit_1g25.toml --only drc --seed N -j 3``, 48,900 markers in
13 stock rules and 45,368 in 14), which reached the windows that carried
GATE.ACTIVE.S.4 and V1.S.4 markers on release 1.2 (run 17):

.. code-block:: text

   $ $PYTHON_EXE scripts/drc_windows.py r19a drc13_s12 drc13_s27
   r19a: 80 windows
   drc13_s12: 80 windows
   drc13_s27: 80 windows
   distinct windows over 3 runs: 174 of 400

The project's script ran the flow's deck on the other 226 windows in
30 minutes on six jobs. Its first start stopped on the first window,
because the deck writes its report relative to its own folder and the
output folder had been given as a relative path; the script now makes it
absolute (commit 54e897f). The second start passed:

.. code-block:: text

     rule                          markers  windows  stock
     GATE.ACTIVE.S.4                     1        1  yes
     GATE.S.1                           99        5  yes
     LIG.LISD.S.7                      222       10  yes
     LIG.S.4-5                        7000      126  yes
     M1.S.2                           7381      127  yes
     M4.S.3                             33       16  yes
     M4.S.4                             17       10  yes
     M4.S.5                           2744      125  yes
     M5.S.5                            659       98  yes
     V0.S.1                            186       44  yes
     V1.S.4                              5        4  yes
     V2.M3.AUX.2                      7214      134  yes
     V4.M5.AUX.2                     21548      226  yes
     V5.M6.AUX.2                     15636      226  yes
     V6.M7.AUX.2                     19216      226  yes
   drc_own_windows: done in 1808 s
   drc_own_windows: DRC OWN WINDOWS PASS: every marker in the 226 windows lies in a rule that sign-off named stock

No latch-up (ACTIVE.LUP.1) marker was found, with the taps within 30 um in
each clip. So every one of the 400 windows of the release GDS has been
through the deck: 174 in sign-off's draws and the other 226 in the
project's script, which checks no spacing between an SRAM pin and a wire.

Release runs
------------

Two clean clones of the repository at commit 9fa14c3, each with its own
build folder, ran the release's two sign-off commands side by side:

- ``make views`` and then ``signoff run signoff/mfit_1g25.toml --release
  -j 4`` built the layout in 4 minutes and gave SIGNOFF PASS with 30 checks
  passed in 52 minutes, its record check holding every figure to the rows
  that run 19 wrote.
- ``make signoff SIGNOFF_JOBS=3`` rebuilt the layout and the views, gave
  SIGNOFF PASS with 30 checks passed, and then passed every project check,
  in 93 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1154 s
   PASS  power        4 of 4 items passed, 2644 s
   PASS  drc          3 of 3 items passed, 2873 s
   PASS  ir           2 of 2 items passed, 2924 s
   PASS  mutants      2 of 2 items passed, 3117 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS mfit_1g25: 30 passed; not applicable: frozen, antenna, levels, faults

The lines above are an excerpt of the release run: the other 23 checks
passed as well, with power_mw 59.133, setup +13.0 ps and hold +8.1 ps as
in run 19. Both builds wrote the digests of ``doc/release.rst`` into
``SHA256SUMS``:

.. code-block:: text

   85033d6831539c9abc0e659c455d00fb25bed95d294c97b3c0ebee181e5145cf  mfit.gds
   1fa8eff416feab9ba769a5a8ad8dca2e9b74980f95d0b1bc909a23cadcbb079e  mfit.v
   e515a638c235f45a366169cc03d603fb07bfc9921482b4c8565f4e34c4934f5d  mfit_SS.spef

and the text views equal to ``views/1.3/``, which sign-off's rebuilt check
holds.
