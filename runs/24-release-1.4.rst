Run 24: release 1.4, DRC on every window and the release runs
=============================================================

This run takes the flow's DRC deck to every one of the 459 windows of
release 1.4's GDS and repeats the release's sign-off on clean checkouts of
the release commit, a6daea5, where both release commands ended in SIGNOFF
PASS.

DRC on every window
-------------------

The derivative's die is cut into 27 by 17 windows, 459 in all, and
sign-off's drc check runs the deck on a draw of 92 of them. Sign-off ran
three draws of the release GDS (sha256 bea11f74…), each passing 3 of 3
items with no marker in a judged rule: the default draw in the record run
of run 23 (57,538 markers in 12 stock rules), and seeds 12 and 27
(``signoff run signoff/mfit_3lane.toml --only drc --seed N -j 3``, 58,921
markers in 14 stock rules and 56,551 in 12). The window scripts now take the
die from ``DRC_DIE`` (commit 52345b3):

.. code-block:: text

   $ DRC_DIE=265.68,166.32 $PYTHON_EXE scripts/drc_windows.py 3l_record 3l_drc_s12 3l_drc_s27
   3l_record: 92 windows
   3l_drc_s12: 92 windows
   3l_drc_s27: 92 windows
   distinct windows over 3 runs: 207 of 459

The project's script ran the flow's deck on the other 252 windows in
47 minutes on six jobs:

.. code-block:: text

     rule                          markers  windows  stock
     GATE.S.1                           77        3  yes
     LIG.LISD.S.7                      318       12  yes
     LIG.S.4-5                        8839      165  yes
     M1.S.2                           9198      165  yes
     M4.S.3                             47       26  yes
     M4.S.4                             27       17  yes
     M4.S.5                           4591      154  yes
     M5.S.5                           1271      130  yes
     V0.S.1                            222       67  yes
     V1.S.4                              5        3  yes
     V2.M3.AUX.2                      9341      163  yes
     V4.M5.AUX.2                     26344      247  yes
     V5.M6.AUX.2                     20700      252  yes
     V6.M7.AUX.2                     23995      252  yes
   drc_own_windows: done in 2819 s
   drc_own_windows: DRC OWN WINDOWS PASS: every marker in the 252 windows lies in a rule that sign-off named stock

No latch-up (ACTIVE.LUP.1) marker was found. Every one of the 459 windows
of the release GDS has therefore been through the deck, 207 in sign-off's
draws and 252 in the project's script, which checks no spacing between an
SRAM pin and a wire.

Release runs
------------

Two clean clones of the repository at commit a6daea5, each with its own
build folder, ran the release's sign-off commands side by side:

- ``make -j2 signoff SIGNOFF_JOBS=3`` built both configurations. The
  grade's views gave release 1.3's digests (GDS 85033d68…, netlist
  1fa8eff4…, SPEF e515a638…) and the derivative's those of
  ``doc/release.rst`` (GDS bea11f74…, netlist 3b286a7c…, SPEF 4bf6adf8…),
  with every text view equal to the committed one. The grade's sign-off
  ended in ``SIGNOFF PASS mfit_1g25: 30 passed; not applicable: frozen,
  antenna, levels, faults``, its record check holding all 25 figures to
  the rows of run 19, and every project check of the grade passed. Every
  project check of the derivative passed as well.
- ``make CONFIG=mfit_3lane views`` and then ``signoff run
  signoff/mfit_3lane.toml --release -j 3`` built the same derivative
  digests.

The derivative's two sign-off runs did not end. About 20 minutes in, with
three sign-off runs, the project checks' simulations, the DRC script and a
CI run on the machine's 47 GB at once, the out-of-memory killer stopped
both of them (``Out of memory: Killed process ... (python3) ...
anon-rss:8081044kB``), after the crossings and grid checks had passed. Both
were started again at 09:07, side by side and with nothing else running
(``make signoff-mfit_3lane SIGNOFF_JOBS=5`` in the first clone, the
``--release`` run at ``-j 6`` in the second). At 09:21 the killer stopped
the ``--release`` run again (anon-rss 8.5 GB), so two sign-off runs of the
derivative at these job counts do not fit in the machine's memory together.
The other run was stopped with the session before it ended.

Release runs, one at a time
---------------------------

Two new clean clones of commit a6daea5, each with an empty home and its
own build folder, then ran the release commands one after the other, each
at four jobs, with no other sign-off, DRC or CI run on the machine. The
used memory, sampled every 20 s, peaked at 25.7 GB (during the
``--release`` run).

- ``make signoff SIGNOFF_JOBS=4`` (10:15 to 13:04) built both
  configurations and signed them off in turn. The views of both gave the
  digests above and text views equal to ``views/1.3`` and ``views/1.4``.

  .. code-block:: text

     SIGNOFF PASS mfit_1g25: 29 passed; not applicable: lock, frozen, antenna, levels, faults
     every project check passed
     SIGNOFF PASS mfit_3lane: 30 passed; not applicable: frozen, antenna, levels, faults
     every project check passed
     make signoff rc=0

  The grade's lock check had nothing to compare, because the clone had no
  lock folder beside it while the grade ran; the folder was put there
  before the derivative's sign-off started, and the derivative's lock
  check passed 3 of 3 items. The grade's lock check passed in the first
  clean clone of a6daea5 above (30 passed). Both record checks held all 25
  figures to their rows in ``runs/signoff.csv`` (run 19 for the grade,
  run 23 for the derivative). The derivative's project checks repeated
  run 23: the floorplan check, starting utilization 62.91%, equivalence,
  the four-state run with 0 unknown outputs at three lanes, 60 of 60
  random starts, the views and the rest.
- ``make CONFIG=mfit_3lane views`` and ``signoff run
  signoff/mfit_3lane.toml --release -j 4`` (the views at 10:15 to 10:21,
  beside the other clone's first stages; the sign-off 13:04 to 14:10):

  .. code-block:: text

     PASS  lock         3 of 3 items passed, 2 s
     PASS  record       25 of 25 items passed, 0 s
     SIGNOFF PASS mfit_3lane: 30 passed; not applicable: frozen, antenna, levels, faults
     release rc=0

Its views gave the same digests. Release 1.4 is therefore commit a6daea5:
both release commands passed on clean checkouts of it, and every window of
its GDS has been through the deck.

The head after the release records, commit 4869f0c, renames the
equivalence job's make variable and rewords two comments. CI passed 15 of
15 steps on a clean clone of it with an empty home in 29 minutes, and
``make views`` and ``make CONFIG=mfit_3lane views`` in that clone gave the
same digests for both configurations (grade GDS 85033d68…, netlist
1fa8eff4…, SPEF e515a638…; derivative GDS bea11f74…, netlist 3b286a7c…,
SPEF 4bf6adf8…) and every text view equal to ``views/1.3`` and
``views/1.4``.
