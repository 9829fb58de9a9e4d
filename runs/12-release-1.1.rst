Run 12: release 1.1
===================

Release 1.1 is commit b721eb8. Two clean checkouts of it each rebuilt both
layouts from the RTL, release 1.0 to its merged GDS and the ECO on top of
it, with their views, and both sign-off runs passed: ``make signoff``, which
runs the whole sign-off of both configurations side by side and then every
project check of both layouts, and ``signoff run signoff/mfit_eco.toml
--release``, which holds the release bars and allows nothing open. Both
builds gave the digests of ``doc/release.rst`` for release 1.0 and release
1.1, and the figures of run 11.

Release run
-----------

``make views eco-views`` (9 minutes) and then ``signoff run
signoff/mfit_eco.toml --release -j 4`` (52 minutes, alongside CI for part
of it). The end of its log:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       5 of 5 items passed, 364 s
           note: clock_tree: frozen.except allows 162 changes
   PASS  slack        36 of 36 items passed, 1128 s
   PASS  power        4 of 4 items passed, 1878 s
   PASS  gatesim      22 of 22 items passed, 2495 s
   PASS  ir           2 of 2 items passed, 2537 s
   PASS  drc          3 of 3 items passed, 2866 s
           note: the deck ran on 80 of the die's 400 windows; --seed draws others
           note: 46854 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3117 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS mfit_eco: 31 passed; not applicable: antenna, levels, faults

The lines above are an excerpt: the other 20 checks of the log (size,
placement, structure, grid, design, coverage, lvs, equiv, crossings,
bench, electrical, parasitics, corners, macros, constrained, exceptions,
clocks, sdc, routing and rtl) passed as well. The record check found every
main figure within its bound of the ``mfit_eco`` rows of
``runs/signoff.csv`` (run 11), and the rebuilt check found the ten
committed views of ``views/`` equal to the ones just built. Its figures
are those of run 11 to the last digit: setup +17.662 ps at SS, hold
+8.095 ps at FF and +23.249 ps at SS, IR drop 1.0014% on VDD and 1.0613%
on VSS, 78.585 mW, 658,453 um of wire, and the goals 6,330 cells added,
3,962 removed, 518 moved and 14,885 nets rerouted. The same four mutants
survive (25, 26, 27 and 108).

make signoff
------------

``make signoff SIGNOFF_JOBS=3`` (119 minutes) rebuilt both layouts and
their views (9 minutes), ran the two sign-off runs side by side with three
jobs each (78 minutes), and then the project checks of both layouts (32
minutes). Both runs ended in SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS mfit: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mfit_eco: 31 passed; not applicable: antenna, levels, faults

Release 1.0's run gave the figures of runs 7 and 10 (setup +17.578 ps at
SS, hold +3.456 ps at FF, 77.889 mW, 86,469 synthesized cells), and the ECO
run those of run 11 and of the release run above. The project checks of
the 1.0 layout ended in ``every project check passed`` and those of the
ECO layout in ``every project check of the ECO passed``. The lines of the
ECO's checks:

.. code-block:: text

   check_floorplan: all checks passed
   PASS starting utilization 63.08% is within 2.0 points of 63%
   PASS layout checks on the final database
   EQUIVALENCE PASS
   XCHECK PASS
   views check PASS
   SCAN SHIFT PASS
   PASS SLVT share 12.53% is within 28%
   PASS floorplan utilization 63.08% is within 63 +- 2.0%
   PASS gated share 96.64% is at least 90%
   idle/full 8.26% is within 15%
   preview/full 27.31% is within 45%
   PASS no product net of any lane toggles over the zero-weight and unusable tiles
   every project check of the ECO passed

Those of release 1.0 gave the figures of run 10: SLVT share 11.05%, gated
share 96.67%, idle 8.26% and preview 27.03% of full load, and 60 of 60
random starts passed. The GDS, netlist and SPEF of both layouts came out
with the digests of ``doc/release.rst``, in this checkout and in that of
the release run.

CI
--

CI (``.ci/run`` from an empty home) passed on commit b721eb8 (16 steps, 23
minutes) and on commit be550ef (19 steps, 32 minutes), which adds the ECO
layout, its layout check and its equivalence to CI and changes no layout
input.

What was not checked
--------------------

- DRC ran on the 80 windows that sign-off drew, as in runs 10 and 11. The
  other 320 windows were not run here; run 13 later ran four more draws on
  this layout, 228 windows in all.
- The SRAM figures rest on the typical abstracts, and power leaves out
  glitches.

What failed on the way
----------------------

A first try of ``make signoff`` ran out of memory: with the release run
beside it, three sign-off runs shared the machine's 47 GB, and the
kernel stopped the 1.0 sign-off about six minutes into its run. That try
was stopped and its checkout dropped; the run above is a fresh checkout
started after the release run had ended.
