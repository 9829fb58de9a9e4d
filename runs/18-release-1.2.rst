Run 18: release 1.2
===================

Release 1.2, the 1.25 GHz grade, is commit 543964b. Two clean checkouts of
it each rebuilt the grade from the RTL to its views, in shells with an empty
home as CI runs, and both sign-off runs passed: ``signoff run
signoff/mfit_1g25.toml --release``, which holds the release bars and allows
nothing open, and ``make signoff``, which runs the whole sign-off and then
every project check. Both builds gave the digests of ``doc/release.rst``.

Release run
-----------

``make views`` (7 minutes) and then ``signoff run signoff/mfit_1g25.toml
--release -j 4`` (53 minutes, beside the other checkout's ``make signoff``,
a CI run and the project's DRC window runs). The end of its log:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      10 of 10 items passed, 3 s
   PASS  slack        36 of 36 items passed, 1277 s
   PASS  power        4 of 4 items passed, 2241 s
   PASS  gatesim      20 of 20 items passed, 2696 s
   PASS  ir           2 of 2 items passed, 2858 s
   PASS  drc          3 of 3 items passed, 2975 s
   PASS  mutants      2 of 2 items passed, 3182 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS mfit_1g25: 30 passed; not applicable: frozen, antenna, levels, faults

The lines above are an excerpt: the other 19 checks of the log (size,
design, coverage, structure, placement, grid, crossings, equiv, lvs, bench,
electrical, parasitics, corners, exceptions, constrained, clocks, sdc,
macros, routing and rtl) passed as well. The record check found every
figure of the ``mfit_1g25`` rows of ``runs/signoff.csv`` (run 16) within
its bound, and the rebuilt check found the ten committed views of
``views/1.2/`` equal to the ones just built. Its figures are those of run 16
to the last digit: setup +11.445 ps at SS, hold +8.197 ps at FF and
+21.515 ps at SS, IR drop 1.2641% on VDD and 1.558% on VSS, 89.341 mW,
670,197 um of wire, 88,161 synthesized and 103,787 placed cells.

make signoff
------------

``make signoff SIGNOFF_JOBS=3`` on the other clean checkout took 86
minutes: the views, the whole sign-off (SIGNOFF PASS mfit_1g25, 30 passed,
with the record check 25 of 25) and then every project check, which all
passed:

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS mfit_1g25: 30 passed; not applicable: frozen, antenna, levels, faults
   check_floorplan: all checks passed
   PASS layout checks on the eco database
   EQUIVALENCE PASS
   XCHECK PASS
   random_start: 60 runs in 27 s: 60 passed, 0 failed (0 of them only by assertions before the power-on reset took effect), 0 without a result
   SCAN SHIFT PASS
   PASS SLVT share 22.74% is within 28%
   PASS floorplan utilization 63.75% is within 63 +- 2.0%
   final utilization 68.00% (cells and macros), 68.37% with taps
   PASS gated share 96.64% is at least 90%
   idle/full 9.69% is within 15%
   preview/full 28.18% is within 45%
   PASS no product net of any lane toggles over the zero-weight and unusable tiles
   every project check passed

Both checkouts wrote the digests of ``doc/release.rst`` into
``build/mfit_1g25/views/SHA256SUMS`` (GDS ``5dd793bf...``, netlist
``2d881dde...``, SPEF ``0a5ff708...``), the same as the working tree of
run 16.

CI
--

``.ci/run`` on a clean clone of commit 543964b, from an empty home, passed
14 of 14 steps in 21 minutes while both release runs shared the machine:

.. code-block:: text

   === model passed in 2 s
   === test passed in 490 s
   === unit passed in 182 s
   === random-start passed in 37 s
   === synth passed in 15 s
   === floorplan passed in 2 s
   === place passed in 48 s
   === early passed in 293 s
   === check-floorplan passed in 1 s
   === cts passed in 60 s
   === route passed in 58 s
   === eco passed in 28 s
   === check-layout passed in 9 s
   === equivalence passed in 52 s
   14 passed, 0 failed
