Run 13: DRC on more windows of release 1.1
==========================================

Sign-off's drc check of a block runs the deck on a draw of 80 of the die's
400 windows (a grid of 25 by 16), and ``--seed`` draws others. The release
run of run 12 checked the default draw on the release 1.1 layout. This run
drew four more on the same layout, in the clean checkout of commit b721eb8
that the release run had built, with ``signoff run signoff/mfit_eco.toml
--only drc --seed N -j 4 --out build/signoff/drc_seedN`` for N = 2 to 5
(seeds 2 and 3 one after the other, 4 and 5 side by side, 20 to 22 minutes
each). These are review runs: with ``--only``, sign-off reports them as
PARTIAL and not signed off, and they change nothing in the layout.

Each run's drc check passed, 3 of 3 items: the GDS holds every wire, via,
pin and cell of the database, and the deck found no marker in a rule that
it judges. The markers in rules that stock blocks break too are counted
and not judged:

============ ===== ============ ============ ================
Draw         Check Stock        Stock rules  Drc check time
                   markers                   s
============ ===== ============ ============ ================
default      pass  46,854       13           2,866
seed 2       pass  45,657       13           1,212
seed 3       pass  47,312       14           1,258
seed 4       pass  47,811       15           1,246
seed 5       pass  47,400       15           1,316
============ ===== ============ ============ ================

The default draw's time is that of the whole release run, whose other
checks shared the machine. The two rules that only the new draws show,
GATE.ACTIVE.S.4 and GATE.S.1, are among the stock rules.

``scripts/drc_windows.py`` places each window GDS of a run folder on the
grid and counts the distinct windows (it fails on a folder without window
files, seen on an empty folder, and on two files that fall on one window,
seen on a copied window):

.. code-block:: text

   $ $PYTHON_EXE scripts/drc_windows.py release drc_seed2 drc_seed3 drc_seed4 drc_seed5
   release: 80 windows
   drc_seed2: 80 windows
   drc_seed3: 80 windows
   drc_seed4: 80 windows
   drc_seed5: 80 windows
   distinct windows over 5 runs: 228 of 400

So 228 of the 400 windows of the release 1.1 layout have been through the
deck, and 172 have not. The release 1.0 layout was not run on more draws:
its 80 windows of run 10 stand.
