Run 7: grid over the SRAMs and a shallower clock tree
=====================================================

This run closed the last grid fault of run 6 and tried a clock tree
planned for less insertion. Both went into the layout of commit 329b3d6,
which a clean checkout rebuilt from synthesis to the merged GDS in 5.8
minutes and signed off in one whole run with ``--record``.

Grid over the SRAMs
-------------------

In run 6 the grid stage warned of 220 crossings of M5 straps over SRAM
supply stripes without a via (PDN-0110). The M4 stripes of the ring banks
end 48 nm inside the macro's edge, and at the M5 offset of 0.300 um two
straps stood on those ends: a VDD strap at x = 17.712 um overlapped the
stripes of the west banks of the first pair (banks 0 and 4) by 40 nm, and a
VSS strap at x = 44.520 um those of banks 1 and 5 by 16 nm. A via needs
the strap's full 120 nm. An offset of 0.348 um, one M5 track further east,
clears both straps from the stripes and leaves every other strap over an
SRAM fully on its stripes. The grid stage now prints no PDN-0110.

The floorplan check gained a section on the grid over the SRAMs. It fails
on a strap that overlaps a supply stripe by less than its width, and on a
full crossing without an M4-M5 via. It failed on the old grid and on a
placement whose M4-M5 vias were removed, and passes now:

.. code-block:: text

   old grid:
   FAIL no M5 strap overlaps an SRAM supply stripe by less than its width (220 found)
     u_ring.g_bank\[0\].u_sram.u_macro VDD at x = 17.712, y = 98.496 um: strap overlaps
     the stripe by 0.040 um of 0.120
   vias removed:
   FAIL every strap over an SRAM supply stripe joins it by a via (4062 missing)
   closing layout:
     4064 crossings of M5 straps over SRAM supply stripes
   PASS no M5 strap overlaps an SRAM supply stripe by less than its width (0 found)
   PASS every strap over an SRAM supply stripe joins it by a via (0 missing)

Clock tree
----------

Run 6 built the tree of clk from LVT BUFx12 alone, in clusters of 24 sinks
over 40 um: 1,311 buffers in 9 levels and 337 to 371 ps of insertion at SS,
about 40% of the period. The 5% derate on the unshared part of so deep a
tree comes out of setup. The planned tree takes SLVT buffers in three sizes
(BUFx12, BUFx16f and BUFx24, with BUFx24 at the root) and leaf clusters of
up to 32 sinks over 60 um. Both trees were built from the same placement
(with the new grid) and judged at the clock-tree stage, and then routed.
A third trial, with the SLVT buffers in the old clusters, is shown too.

============================== ============== ============== ==============
Clock-tree stage, clk          LVT BUFx12,    SLVT, 24 over  SLVT, 32 over
                               24 over 40 um  40 um          60 um (kept)
============================== ============== ============== ==============
Buffers                        1,293          1,270          1,087
Levels                         9              8              7
Insertion at SS, ps            336.5 to 370.8 263.9 to 289.2 264.0 to 286.1
Skew at the registers, ps      34.3           25.4           22.1
Spread under the derates, ps   85.8           66.2           65.4
Setup WNS before repair, ps    -43.7          -23.3          -26.3
Setup TNS before repair, ps    -1,898         -877           -706
Setup WNS after repair, ps     +21.6          +21.2          +19.7
After routing and extraction   +10.9 / +8.4   +12.2 / +8.7   +14.1 / +9.0
(setup SS / hold FF), ps
Cells after routing            98,683         98,645         98,030
============================== ============== ============== ==============

The figures are the layout tool's. The kept tree has a quarter less
insertion, two levels fewer and 650 fewer cells after routing. The clock
report of the final layout (``make clock-report``) reads, in ps:

.. code-block:: text

   clock    corner pins       count late_min late_mean late_max late_skew  skew_ocv
   clk      slow   register   16918    263.4    275.1    290.6      27.2      67.1
   clk      slow   gate         337    132.4    195.5    272.8     140.4     159.0
   clk      slow   sram          10    281.6    287.1    295.2      13.7      52.1
   clk      fast   register   16918    171.3    179.9    196.3      25.0      48.6
   reg_clk  slow   register      86    135.9    144.2    148.9      13.0      30.3

against 335.6 to 368.8 ps and 81.5 ps under the derates in run 6.

Stage figures
-------------

Slack is the layout tool's own figure, with SS and FF loaded and 5% OCV.

========== ========= ========= ========== ========== ======== ===== ======
Stage      Setup WNS Setup TNS Hold SS    Hold FF    Overflow DRC   Cells
========== ========= ========= ========== ========== ======== ===== ======
cts        +19.7 ps  0         +18.4 ps   +10.0 ps                  95,887
route      +14.1 ps  0         +23.2 ps   +9.0 ps    0        0     98,030
eco        +14.1 ps  0         +23.2 ps   +9.0 ps    0        0     98,030
final      +14.1 ps  0         +23.2 ps   +9.0 ps             0     98,030
========== ========= ========= ========== ========== ======== ===== ======

Synthesis gave 86,479 cells, as in run 6. Threshold flavours of the final
netlist: LVT 25.2%, RVT 63.8%, SLVT 11.1%. Utilization is 63.08% at the
floorplan and 66.41% at the end. The ECO stage found nothing to repair. The
congestion map after routing is in ``07-route-congestion.png`` and the
layout in ``doc/layout.png``.

Sign-off
--------

A clean checkout of commit 329b3d6 rebuilt the layout (``make gds``, 5.8
minutes) and ran the whole sign-off with ``--record`` (5 jobs, 82 minutes).
Every check passed or had nothing to judge:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mfit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the die area of the frozen outline (36,578.3 um2, at most
36,578.4). The project's own floorplan and layout checks passed on the same
build.

=================== ============ ============ ======================
Figure              Run 6        Run 7        Note
=================== ============ ============ ======================
Setup WNS, func SS  +19.7 ps     +17.6 ps     lanes, 805 ps of logic
Setup WNS, TT       +155.7 ps    +200.5 ps
Hold WNS, func SS   +21.4 ps     +23.2 ps
Hold WNS, FF        +9.1 ps      +3.5 ps      scan_in[14] to an SI
Setup WNS, shift SS +673.9 ps    +667.8 ps    register-port bound
Endpoints within    544          243          func SS
50 ps of setup
Endpoints within    74           20           func SS
30 ps of setup
IR drop, VDD        1.09%        1.00%
IR drop, VSS        0.97%        1.06%
Power (sign-off)    77.4 mW      77.9 mW      SRAMs as the abstracts
Cell area           15,295 um2   15,303 um2
Wire length         632,024 um   634,713 um
=================== ============ ============ ======================

The planned tree left more margin over the whole block, with less than half
the endpoints within 50 ps of failing, but not on its worst path. The worst
setup path at SS, in lane 1 from ``u_product_inputs`` to ``u_weighted``, is
2.1 ps short of run 6's worst, and its skew is -38.4 ps against a
reconvergence credit of 22.5 ps. The tree was kept for the distribution and
the shorter insertion, and the worst slack is listed as it stands.

The worst hold at FF fell to +3.5 ps. It is the path from ``scan_in[14]``
through two buffers into the SI pin of an input-block register, timed
against the register that the SDC takes as the reference of the port's
budget, whose clock comes 29.7 ps before the capture register's. The layout
tool read the same path at +9.0 ps and left it, because its port budgets
take another reference register (see ``tools/README.rst``). Between
registers the worst hold at FF is +8.1 ps. Padding the scan inputs, or
giving the layout tool sign-off's reference register, is left open.

DRC ran on the 80 windows that the run drew and left 43,842 markers in 13
rules that stock blocks also break unjudged. The other 320 windows were not
run. The three corners share one RC extraction, and the SRAM paths rest on
the typical view with a 10% derate.
