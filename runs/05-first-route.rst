Run 5: first route
==================

The clock tree, routing, ECO and final stages ran on the netlist of an
earlier RTL (87,185 synthesized cells, 16,798 registers), before the solver's
last changes. The final layout has 98,764 cells and 15,292 um2 of cell area.

========== ========= ========= ========== ========== ======== =====
Stage      Setup WNS Setup TNS Hold SS    Hold FF    Overflow DRC
========== ========= ========= ========== ========== ======== =====
cts        +23.2 ps  0         +18.9 ps   +10.0 ps
route      +22.2 ps  0         +23.7 ps   +7.6 ps    0        0
final      +22.2 ps  0         +23.7 ps   +7.6 ps             0
========== ========= ========= ========== ========== ======== =====

The slack in this table is the layout tool's own figure with the slow and
fast corners loaded. The clock tree has 1,317 buffers. At SS the registers of clk see a
mean insertion delay of 334 ps and a late spread of 41 ps, the ten SRAMs
346 ps, and the reg_clk registers 170 ps. The ECO stage changed no cell,
since nothing was left to fix. Threshold flavours: LVT 26.1%, RVT 64.3%,
SLVT 9.6%.

Sign-off's own checks were run on this layout with ``--only``:

=========== ================================== ======================
Check       Result                             Figure
=========== ================================== ======================
slack       PASS, 36 of 36 items               setup +26.0 ps, hold +7.7 ps
electrical  PASS, 13 of 13 items
clocks      PASS, 16 of 16 items
routing     PASS, 5 of 5 items
lvs         PASS, 7 of 7 items
=========== ================================== ======================

The other checks (drc, grid, ir, power, gatesim, equivalence and the rest)
were not run. The congestion map after routing is in
``05-route-congestion.png``. The layout has not yet been rebuilt from the
committed RTL, and no whole sign-off run has been made.
