Run 10: release 1.0
===================

Release 1.0 is commit 4a3da4c. Two clean checkouts of it each rebuilt the
layout from the RTL to the merged GDS and the views, and both sign-off runs
passed: ``make signoff``, which runs the whole sign-off and then every
project check, and ``signoff run signoff/mfit.toml --release``, which holds
the release bars and allows nothing open. The layout is that of run 7, and
both builds gave the digests of ``doc/release.rst``.

Release run
-----------

``make views`` and then ``signoff run signoff/mfit.toml --release -j 3``
(128 minutes, alongside the other run). The end of its log:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 4 s
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed, 7349 s
           note: the deck ran on 80 of the die's 400 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 7665 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS mfit: 30 passed; not applicable: frozen, antenna, levels, faults

The record check found every main figure within 2% of ``runs/signoff.csv``
(run 7), and the rebuilt check found the ten committed views equal to the
ones just built.

make signoff
------------

``make signoff SIGNOFF_JOBS=4`` (131 minutes) ended with the same verdict,
30 checks passed, and then ran the project checks, each of which passed:

.. code-block:: text

   SIGNOFF PASS mfit: 30 passed; not applicable: frozen, antenna, levels, faults
   check_floorplan: all checks passed
   PASS layout checks on the eco database
   EQUIVALENCE PASS
   XCHECK PASS
   random_start: 60 runs in 74 s: 60 passed, 0 failed
   views check PASS
   SCAN SHIFT PASS
   PASS SLVT share 11.05% is within 28%
   PASS floorplan utilization 63.08% is within 63 +- 2.0%
   PASS gated share 96.67% is at least 90%
   idle/full 8.26% is within 15%
   preview/full 27.03% is within 45%
   PASS no product net of any lane toggles over the zero-weight and unusable tiles
   every project check passed

CI (``.ci/run`` from an empty home, 13 steps with the unit benches) passed
on commit c4e4e06, which changes only two tables of the documents after
4a3da4c.

What was not checked
--------------------

- DRC ran on the 80 windows that sign-off drew, as in run 7. The other 320
  windows were not run.
- The SRAM figures rest on the typical abstracts, and power leaves out
  glitches.
