Run 25: the register-block repairs, new layouts of both configurations
======================================================================

This run mends two faults of the register block in the mainline RTL, adds
the bench runs that show them, lays both configurations out again on their
floorplans and signs them off at the same limits: release 1.3.1, the
1.25 GHz grade, and release 1.4.1, the three-lane derivative. The layouts
were built by ``make update-views`` and ``make CONFIG=mfit_3lane
update-views`` from the layout inputs of commit 148ea3c, which the later
commits of this run do not change.

Faults and repairs
------------------

With both resets at their minimum lengths the core carried out a register
write that the register side held, or had powered up with, before the
resets. The register side clears its request flip-flop only at the third
reg_clk edge after reg_rst_n falls, and its held command has no reset, while
the core leaves a reset of four clk cycles about 5 ns after rst_n falls and
then takes any request that is high. reg_rst_n now also enters a two-flop
synchronizer on clk (``u_reg_side_sync``), which the core reset holds low,
and the core takes a request only while its output is high (commit
c59b652).

STATUS[1] read the sequencer's busy flag, which rises one edge after the
input stage opens a frame, so every frame start had one cycle in which
STATUS read "frame open, fit not busy". STATUS[1] now also counts the
frame-start cycle.

Bench
-----

The bench gained a part of ``resets_both`` that holds a write across both
resets at their minimum lengths, in four orders, for every register that a
write can change, and a new run, ``status``, that reads STATUS back to back
while 2 x 2 one-pass frames start in every cycle of the read period (commit
6f9bd90). Both design records now list twelve runs, with ``singular``
back among them.

========================== ============================================ ===========
Run                        RTL before the repairs (commit f1bbb7e)      Repaired
========================== ============================================ ===========
``resets_both +seed=5``    fails, 32 errors, the first ``write of       passes
                           00000001 to 0x002 held across both resets,
                           register reset first: register 0x002 reads
                           00000001, expected 00000000``
``status +seed=6``         fails, ``STATUS reads 00000005: frame open   passes
                           while the fit is not busy``
``resets_both``, seeds     40 of 40 fail at each lane count, in the     all pass
1 to 40                    project's simulator and in Verilator
``status``, seeds 1 to 100 100 of 100 fail at each lane count, in both  all pass
                           simulators
========================== ============================================ ===========

The tightened check of the both-resets transfer loop, which no longer
accepts a write that survives overlapping resets, fails alone in only 8 to
14 of 40 seeds on the old RTL, so it is not what shows the fault. Sign-off's
bench and coverage checks passed on the repaired RTL of both configurations
(16 of 16 and 3 of 3), with 8.9 s and 9.8 s of simulation for the twelve
runs.

Routing
-------

The first layouts of the repaired RTL, with the flow of release 1.4, ended
global routing over the adjusted capacity by one track on a few edges:

.. code-block:: text

   grade:      global route ends with 3 overflowing gcell edges
               Tightest area (151.6, 28.5) (153.9, 30.8) um: 114% of what detailed routing can fill
   derivative: global route ends with 4 overflowing gcell edges
               Tightest area (190.4, 43.3) (192.7, 45.6) um: 112% of what detailed routing can fill

Every edge was horizontal (M4 and M6), among the gated bank registers of a
solver context. In the grade the 9 x 11 um around the edges held 407 cells
on 82% of the area, against the placement target of 70%, among them 22
clock gates and 18 of the BUFx24 root buffers that the tree stage puts
beside each gate (301 in the block, 1.62 um wide, on average 2.3 um from
their gate). Global placement now keeps sites free on each side of every
clock gate and drops the padding before legalizing (commit 9bca2d7). Each
trial ran from the floorplan through global routing:

=============================== ====================== ======================
Padding on each side            Grade, overflowing     Derivative,
                                edges after repair     overflowing edges
=============================== ====================== ======================
none                            3                      4
15 sites, every gate            0                      13, on the west face
                                                       of the west store bank
15 sites, solver-context gates  0                      1
8 sites, every gate             0                      0
=============================== ====================== ======================

With 8 sites both layouts routed with no router violation. The layout
tool's figures:

========================= =========== =========== =========== ======== =========== =========== =========== ========
Stage (layout tool)       Grade setup Grade hold  Grade SLVT  Grade    Derivative  Derivative  Derivative  Deriv.
                          SS ps       FF ps                   cells    setup SS ps hold FF ps  SLVT        cells
========================= =========== =========== =========== ======== =========== =========== =========== ========
Clock tree, after repair  +7.0        +10.0       21.1%       99,986   +15.9       +9.5        11.6%       132,115
Route                     +16.5       -0.0        23.4%       102,390  +16.5       +3.8        14.5%       134,625
ECO                       +17.1       +8.9        23.4%       102,394  +16.5       +8.2        14.5%       134,626
========================= =========== =========== =========== ======== =========== =========== =========== ========

The ECO stage changed 4 cells in the grade and 1 in the derivative. Two
builds of each configuration, before and after the views folders were
renamed, gave the same GDS, netlist and SPEF digests.

Sign-off
--------

The whole sign-off with ``--record`` ran on each configuration, one after
the other, at four jobs, on the working tree of commit 148ea3c, whose
layout inputs are those of the release commit:

.. code-block:: text

   $ signoff run signoff/mfit_1g25.toml --record -j 4 --out build/signoff/record_1g25
   PASS  slack        36 of 36 items passed, 1380 s
   PASS  ir           2 of 2 items passed, 3201 s
   PASS  gatesim      24 of 24 items passed, 3379 s
   PASS  drc          3 of 3 items passed, 3797 s
   PASS  mutants      2 of 2 items passed, 4038 s
   SIGNOFF PASS mfit_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. code-block:: text

   $ signoff run signoff/mfit_3lane.toml --record -j 4 --out build/signoff/record_3lane
   PASS  slack        36 of 36 items passed, 2015 s
   PASS  ir           2 of 2 items passed, 4200 s
   PASS  gatesim      24 of 24 items passed, 4346 s
   PASS  drc          3 of 3 items passed, 4878 s
   PASS  mutants      2 of 2 items passed, 5063 s
   SIGNOFF PASS mfit_3lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

Each run wrote its configuration's 23 figures into ``runs/signoff.csv``.
The columns of releases 1.3 and 1.4 are those of runs 19 and 23; the
coverage and mutant counts of 1.4 are not in run 23's record.

======================================= ================ ================ ================ ================
Figure                                  1.3.1            1.3              1.4.1            1.4
======================================= ================ ================ ================ ================
Setup, func SS                          +22.2 ps         +13.0 ps         +18.1 ps         +20.9 ps
Hold, func SS                           +24.3 ps         +24.1 ps         +14.9 ps         +22.9 ps
Hold, FF, both modes                    +7.9 ps          +8.1 ps          +7.6 ps          +7.8 ps
Setup, shift SS                         +580.9 ps        +500.4 ps        +678.8 ps        +616.8 ps
Static IR drop, VDD and VSS             1.36%, 1.39%     1.22%, 1.30%     1.24%, 1.24%     1.10%, 1.04%
Power over the workload at TT           59.16 mW         59.13 mW         58.92 mW         58.53 mW
Synthesized cells (sign-off size)       88,228           88,090           120,237          118,014
Placed cells                            102,394          101,575          134,626          133,371
Coverage, lines and branches            99.4%, 98.9%     99.3%, 98.8%     99.3%, 98.8%     not recorded
Mutants caught, general and control     27/30, 19/20     27/30, 19/20     26/30, 20/20     not recorded
======================================= ================ ================ ================ ================

``make worst-paths`` timed the worst path of each group again from each run's
files, every slack within 1 ps of sign-off's:

========================================= ============== ========== ==========
Group                                     Check          1.3.1 ps   1.4.1 ps
========================================= ============== ========== ==========
Vector-link input                         func SS setup  +22.2      +18.1
par_ready to the output register and FIFO func SS setup  +85.2      +51.4
Parameter-link output                     func SS setup  +143.1     +202.3
Register port and reg_clk                 func SS setup  +580.9     +678.8
Lane register to register                 func SS setup  +29.2      +27.1
Accumulate loop                           func SS setup  +58.4      +70.0
Solver                                    func SS setup  +25.8      +29.3
Interpolator                              func SS setup  +37.1      +52.3
SRAM read                                 func SS setup  +112.2     +185.7
SRAM write                                func SS setup  +103.0     +107.4
Clock-gate enable                         func SS setup  +112.9     +159.0
Hold into the SRAMs                       func FF hold   +10.1      +14.5
Hold at the SRAM clock gates              func FF hold   +104.0     +114.4
Hold in func                              func FF hold   +7.9       +7.6
Setup in shift                            shift SS setup +580.9     +678.8
Hold in shift                             shift FF hold  +7.9       +7.6
========================================= ============== ========== ==========

In both configurations the worst setup path at SS now starts at
``vec_valid`` and ends in the input stage's tile counter, inside the port
budget of 405 ps. The survivors of the mutant draw are those of releases 1.3
and 1.4 (grade 25, 26, 27 and 108; derivative 20, 25, 26 and 27), and ``make
unit`` passed with each of them caught by a unit bench.

Project checks
--------------

``make project-checks`` passed on both layouts: the floorplan and layout
checks, equivalence of the final netlist with the RTL, the four-state run,
the bench from 60 random starts, the views, the scan shift through all 16
chains, the threshold-flavour share, utilization, clock gating, the power
windows, isolation, the clock report and the scan-enable report.

======================================= ================ ================
Figure (project scripts)                1.3.1            1.4.1
======================================= ================ ================
Starting and final utilization          63.78%, 67.73%   63.29%, 66.75%
SLVT share of cells                     23.43%           14.46%
Flops behind clock gates                96.63%           96.43%
Cells at full load, TT                  48.39 mW         59.57 mW
Idle and preview against full (cells)   8.13%, 27.07%    7.29%, 24.92%
Idle and preview, whole block           9.21%, 29.06%    8.02%, 26.58%
Register clock spread, SS               34.2 ps          47.3 ps
SRAM clocks against their drivers, SS   +23 to +36 ps    -17 to +3 ps
scan_en settle before clk, reg_clk      1.34, 0.74 ns    1.22, 0.52 ns
======================================= ================ ================

DRC on every window
-------------------

Sign-off's drc check ran the deck on three draws of each GDS: the draw of
the record runs and seeds 12 and 27 (``signoff run signoff/NAME.toml
--only drc --seed N -j 3``), each passing 3 of 3 items with no marker in a
judged rule.

.. code-block:: text

   $ $PYTHON_EXE scripts/drc_windows.py record_1g25 drc_1g25_s12 drc_1g25_s27
   distinct windows over 3 runs: 172 of 400
   $ DRC_DIE=265.68,166.32 $PYTHON_EXE scripts/drc_windows.py record_3lane drc_3lane_s12 drc_3lane_s27
   distinct windows over 3 runs: 203 of 459

The project's script ran the flow's deck on the windows that the record
draw had left out, 320 of the grade's in 76 minutes on five jobs, and 367 of
the derivative's in two halves of 183 and 184 windows on five jobs each
(56 and 59 minutes). The derivative's halves found 11 GATE.S.1 markers in
window 23,8, which the seed-27 draw then ran with the same 11 markers, so
every marker of the derivative lies in a rule that sign-off names stock:

.. code-block:: text

   drc_own_windows: window 23,8, which sign-off ran: markers inside it, here and in sign-off
     GATE.S.1                          11        11
   drc_own_windows: DRC OWN WINDOWS PASS: every marker in the 0 windows lies in a rule that sign-off named stock

In the grade the script, run again on its flagged windows against all three
draws, found 2 GATE.ACTIVE.S.4 markers, which the seed draws named stock,
and 110 GATE.S.1 markers in windows 0,5, 1,5, 2,15, 3,5 and 4,5, along the
south edge of the tile ring and at y = 142.4 um, which no draw reached:

.. code-block:: text

   drc_own_windows: DRC OWN WINDOWS FAIL: 110 markers in 1 rules that sign-off did not name stock

Sign-off named GATE.S.1 stock on releases 1.1 to 1.4, whose draws reached
such windows (runs 17, 20 and 24), but none of the three draws of 1.3.1 holds
a GATE.S.1 marker, so these five windows stay open. No latch-up
(ACTIVE.LUP.1) marker was found in either layout.

Not run
-------

- The release runs on clean checkouts, ``make signoff`` and ``signoff run
  signoff/NAME.toml --release`` for each configuration. A clean clone of
  commit fce0dd4 ran CI (15 of 15 in 45 minutes, with an empty home) and
  ``make views`` for both configurations, which gave the digests above and
  the committed text views byte for byte.
- The derivative's IR drop with the M8 rows moved up 10 um (run 23).
- The random-start script's fixed list of tests, which has no ``status``
  or ``singular`` run; the new runs were seen to pass from 48 random starts
  and from all ones on the RTL, and sign-off's gate-level runs start the
  netlists from three random states and all ones.
