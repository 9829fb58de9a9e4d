Run 11: release 1.1, the bound on the scaled inverse as an ECO
==============================================================

Release 1.0 solves a window whose usable tiles lie in one column other than
column 0, or on one slanted line, and gives it parameters that mean nothing,
because the pivot that is zero in exact arithmetic is binary32 noise above
4096. Release 1.1 adds step 3 of the solve (the specification's section on
degenerate windows) and is built as an ECO on the finished 1.0 layout.

Function
--------

The model, RTL, bench and unit-bench changes are ``eco/solver_bound.patch``.
On the existing cases the patched model gives the same beats byte for byte,
since every well-posed window there has a largest kappa below 700. The new
case ``singular`` holds 10 frames (146 rows, 2,336 beats).

The singular run fails on the 1.0 RTL and passes on the patched RTL:

.. code-block:: text

   1.0 RTL:     fail run/test=singular: BENCH FAIL (867 errors)
                ERROR beat 376 differs: got 0000fb4fffb2fff4701fc20003d00263,
                expected 0000fc1fffc1fff3f01fbe0004700262
   patched RTL: PASS bench 15 of 15 items passed (11 runs)

Of the 867 errors, 864 are beats where the two models differ and three are
reads of the fallback count. A control build of the case from the 1.0 model
passes on the 1.0 RTL, so every failure comes from the rule.

======================= =============== ===============
Bench figure            Release 1.0     Release 1.1
======================= =============== ===============
param_latency (cycles)  276             344
row_cycles              1,536           1,536
full_end_ns             36,657          37,086
solver program          128 operations  218 operations
last write after the    269 cycles      337 cycles
first sum
======================= =============== ===============

Coverage and mutants passed on the patched RTL (``signoff run
signoff/mfit_eco.toml --only coverage,mutants``), with the same four
survivors as 1.0 (25, 26, 27 and 108), each caught by a unit bench.

Netlist difference
------------------

The patched copy synthesized to 87,852 cells (1.0: 86,479). The difference
stage compares the sinks of the two netlists (register inputs, clock-gate
enables and outputs) and keeps a 1.0 cone wherever it can show the two cones
equal:

.. code-block:: text

   eco_diff: sinks: 18516 in the new netlist, 142 new, 0 gone, 8685 of 18374 alike in structure
   eco_diff: 2120 sinks match u_solver\.g_context and take the new cone
   eco_diff: round 1: 2314 sinks differ in simulation, 7375 to prove, 888 reused nets to prove, 5766 cells to copy (53 s)
   eco_diff: round 1: the sinks to prove are proved
   eco_diff: wrote build/mfit_eco/diff/patch.tcl in 245 s

Without the rule that every sink inside the two solver contexts takes the
new cone, the proofs refused one register of a context per round (``pc``,
``pending``, ``state``), each round taking one to three minutes, and the
stage ran for 10 to 18 minutes. The program, the scoreboard and the read
stage of a context all change, so those sinks are now taken without a
proof, which copies a few hundred cells more and ends in four minutes. The
142 new sinks are the 128 flip-flops and 4 clock gates of the new bank words
and the widened scoreboard and read-stage registers.

Layout
------

============================== ============ ============ ============ ============
ECO stage (layout tool)        Patch        Repair       Route        Finish
============================== ============ ============ ============ ============
Setup WNS at SS, ps            -370.2       +9.5         +14.2        +14.2
Hold WNS at FF, ps             -14.2        +4.5         +8.6         +8.6
Slew violations                1,220        0            0            0
Global-route overflow          0            2            n/a          n/a
Router DRC, antennas           n/a          n/a          0, 0         0, 0
Run time                       22 s         39 s         23 s         21 s
============================== ============ ============ ============ ============

The patch stage removed the 336,118 fill cells, swept 3,957 cells that no
longer drive anything, copied 5,766 cells and 4 clock gates, swapped the 138
new flip-flops for scan flip-flops and stitched them into the nearest chain
of their clock. Legalizing with every 1.0 cell locked moved the new cells
6.3 um on average. The copied cones came out 370 ps short of setup, because
their drivers were sized by synthesis, not for their new places. The setup
repair then resized 1,929 cells, among them 1.0 cells on the paths into the
cones, and legalizing those moved 518 of the 1.0 cells in the finished
layout. That is why placement is bounded by a goal and not frozen.

.. image:: 11-eco-layout.png
   :width: 480

The picture is the finished ECO layout (``scripts/layout_images.tcl`` on
``build/mfit_eco/final/mfit.def``). The route stage rerouted 10,772 nets
incrementally, with no router
violation and no antenna violation, and the finishing stage placed the fill
again (326,553 cells) and wrote the views.

Project checks
--------------

Every project check ran on the ECO layout with the 1.0 scripts
(``make project-checks-eco``) and passed:

.. code-block:: text

   check_floorplan: all checks passed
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

================================ =============== ===============
Figure                           Release 1.0     Release 1.1
================================ =============== ===============
Cells (final netlist)            98,030          100,398
Cell area, um2                   15,303          15,583
SLVT share                       11.05%          12.53%
Final utilization                66.41%          67.19%
Gated flip-flops                 96.67%          96.64%
Full load, cells at TT           40.65 mW        41.66 mW
Idle, cells at TT                3.36 mW         3.44 mW
Preview, cells at TT             10.99 mW        11.38 mW
Idle / full                      8.26%           8.26%
Preview / full                   27.03%          27.31%
Longest scan chain               1,128           1,201
clk insertion at SS, registers   263 to 291 ps   264 to 348 ps
================================ =============== ===============

The 138 new flip-flops went to chains 5 (74) and 7 (64), which stay odd
and so still invert. The new bank words hang on clock buffers that the
patch added between the existing leaf nets and the four new clock gates, so
their flip-flops see the clock up to 57 ps after the latest 1.0 register,
and the spread of register arrivals at SS grew from 27 to 84 ps.

Sign-off
--------

A whole run of ``signoff run signoff/mfit_eco.toml --record -j 8`` on this
layout was still running when this record was written. The checks that had
ended by then all passed:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      10 of 10 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  frozen       5 of 5 items passed
           note: clock_tree: frozen.except allows 162 changes
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   N/A   antenna      the kit has no antenna rules

An earlier run with ``--only coverage,mutants`` on the same patched RTL
passed both checks. Gate-level simulation, rtl, routing, power, ir, drc,
goals and record had not ended, so the figures of
``runs/signoff.csv`` are still those of release 1.0 alone.

The worst paths, read from the run's timing tables:

================================ ========================= =========================
Path                             Release 1.0 (run 7)       Release 1.1 (this run)
================================ ========================= =========================
Worst setup at SS                +17.6 ps, lane            +17.7 ps, the same lane
                                 (u_weighted.q[96])        path
Worst setup into the solver      +26.6 ps, FMA stage 2     +30.2 ps, FMA stage 3
Worst hold at FF, func and shift +3.5 ps, scan_in[14]      +8.1 ps, lane prediction
                                                           register to register
Hold at FF from scan_in[14]      +3.5 ps                   +9.1 ps
================================ ========================= =========================

Setup stays within 5 ps of 1.0, and the worst hold at FF in both modes is at
least +6 ps, the scan input included. The ECO's hold repair timed the clk
ports on the register that sign-off takes as their reference at the fast
corner, with 6 ps in hand for the scan inputs, because in 1.0 sign-off read
that path 3.8 ps worse than the layout tool on the same reference.

What failed on the way
----------------------

- The first difference stages proved the solver contexts' sinks one
  register per round and ran for 10 to 18 minutes, until every sink inside
  the contexts was taken without a proof.
- A first layout of the ECO was placed from the mean of each new cell's
  pins and legalized alone, and the incremental global route then
  overflowed on about 1,560 gcell edges. The patch stage now spreads the
  new cells by an incremental global placement with every 1.0 cell locked
  before it legalizes them.
- A sign-off configuration that had lost its modes, macros and crossings in
  an edit stopped every layout check with ``unknown library cell referenced
  (fakeram_256x128)``, because no macro LEF was read. The configuration now
  has every entry of the 1.0 configuration.
- The first whole sign-off run of the ECO layout was killed by the kernel
  for lack of memory after 13 minutes, while the power windows, the unit
  benches, CI and another timing run shared the machine. Its lock, rebuilt,
  coverage, placement, structure, grid, crossings and frozen checks had
  passed.
- The patched copy's solver unit bench stopped with ``No rule to make
  target`` when ``build`` was a link, because the model's Makefile counts its
  build folder from its real path. ``make unit-eco`` now runs the benches
  from the copy's real path.

What was not run
----------------

- ``make signoff`` of both configurations from a clean checkout, and
  ``signoff run signoff/mfit_eco.toml --release``.
- The ECO stages from a clean checkout: the layout above was built in a
  working tree whose 1.0 build was that of release 1.0, and the stage
  scripts were committed after it with changed header comments only.
