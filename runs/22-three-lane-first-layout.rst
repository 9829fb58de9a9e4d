Run 22: the three-lane derivative, first layout and its clock tree
==================================================================

This run took the derivative of run 21 through the clock tree, routing, the
ECO stage and the GDS merge, and signed the result off in both modes. It
decided the pin-face bands of the floorplan and the lead of the SRAM clocks.

Routing
-------

The first global route, with the grade's stage settings, ended with 10 gcell
edges over capacity by one track (``global route ends with 10 overflowing
gcell edges``), where the grade has none:

.. code-block:: text

   [INFO GRT-9011] Tightest area (213.2, 60.4) (215.5, 62.7) um: 109% of what
   detailed routing can fill; 1.0% of the die is above 100%.

The congestion report put eight of the edges on the west face of the west
parameter-store bank (x = 212.6 to 214.3 um), one on the east face of ring
bank 2 (x = 64.4 um) and one inside the solver. Each bank's pins enter on M4
through the gcells along its pin face, whose horizontal capacity the macro
halves, and at three lanes the solver, which grew by 5,173 cells, packed its
cells right up to the store's halo. A band of 3 um outside the halo of each
pin face, held at 50% density during global placement only (commit
c88328c), cleared every edge:

============================== =============== ===============
Global route                   Without bands   With bands
============================== =============== ===============
Overflowing gcell edges        10              0
Die above 100%                 1.0%            0.1%
Router violations              not routed      0
============================== =============== ===============

SRAM clocks
-----------

With the gates level with the leaf buffers, as in release 1.3, the clock
report of the routed layout put every SRAM 19 to 33 ps behind the registers
that drive its inputs (316.6 to 331.0 ps against 297.6 and 298.1 ps at
SS), and the tree stage's hold repair put 694 buffers straight in front of
503 of the 868 SRAM input pins. The tree stage now tries each gate on the
net that feeds the nearest leaf buffer and on up to two levels above it, and
keeps the net whose SRAM clock comes nearest the drivers' mean less 10 ps
(commit 097966a). Both layouts were signed off for timing:

=========================================== ============ ============
Figure                                      Level gates  10 ps lead
=========================================== ============ ============
SRAM clocks against their drivers, SS       +19 to +33   -24 to -1
Hold buffers in front of SRAM input pins    694 on 503   52 on 50
Spread of register clock arrivals, SS       26.8         39.3
Layout tool's setup slack, SS               +20.1        +12.1
Sign-off setup slack, SS                    +24.5        +20.9
Sign-off hold slack, FF (both modes)        +7.7         +7.8
Sign-off hold slack, SS                     +23.5        +22.9
Worst SRAM write setup (clock report)       +126.6       +99.7
Worst FF hold into an SRAM (clock report)   +8.8         +10.6
=========================================== ============ ============

All figures are in ps. The lead costs sign-off 3.6 ps of setup at SS,
because the gates load the upper tree nets that they share and spread the
register arrivals, and it removes 642 hold buffers from the SRAM inputs.
At FF, the hold corner, the SRAM clocks come out level with their drivers
(193.1 against 195.0 ps), not 10 ps ahead. The derivative keeps the lead.

Sign-off of the first layout
----------------------------

The whole sign-off of the first layout, with the gates level
(``signoff run signoff/mfit_3lane.toml -j 4``, 71 minutes), passed 28
checks and failed only the record check, which needs the derivative's rows
in ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1533 s
   PASS  ir           2 of 2 items passed, 3332 s
   PASS  drc          3 of 3 items passed, 4258 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mfit_3lane (not signed off): 28 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +24.5 ps at SS, hold +7.7 ps at FF, static drop 1.09%
on VDD and 1.04% on VSS, 58.58 mW over the workload at TT, a row in
3,337.8 lane cycles, a solve latency of 344 cycles and a die of
44,188 um2. Equivalence passed on sign-off's own check, while the
project's equivalence hook gave no answer within its budget at three lanes
(see ``tools/README.rst``). The hook now takes the reference's x values as
don't-cares and proves the derivative in 80 s.

The record check and the committed views are taken up in run 23.
