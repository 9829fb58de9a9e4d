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

After the run that ran out of memory (below), a whole run of ``signoff run
signoff/mfit_eco.toml --record -j 8`` on this layout was stopped after 51
minutes, with 25 checks passed and none failed. A third whole run with
``--record -j 8`` on the same layout (the working tree of commit 7cea551,
its ECO views equal to those that a clean checkout built) ended in 57
minutes in SIGNOFF PASS and wrote the ``mfit_eco`` rows of
``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 6 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 136 s
   PASS  placement    4 of 4 items passed, 168 s
   PASS  bench        15 of 15 items passed, 187 s
   PASS  structure    7 of 7 items passed, 208 s
   PASS  design       14 of 14 items passed, 217 s
   PASS  grid         7 of 7 items passed, 254 s
   PASS  coverage     3 of 3 items passed, 265 s
   PASS  crossings    7 of 7 items passed, 490 s
   PASS  equiv        6 of 6 items passed, 677 s
   PASS  macros       11 of 11 items passed, 738 s
   PASS  frozen       5 of 5 items passed, 817 s
           note: clock_tree: frozen.except allows 162 changes
   PASS  lvs          7 of 7 items passed, 1063 s
   PASS  electrical   13 of 13 items passed, 1467 s
   PASS  parasitics   3 of 3 items passed, 1476 s
   PASS  slack        36 of 36 items passed, 1485 s
   PASS  corners      11 of 11 items passed, 1486 s
   PASS  power        4 of 4 items passed, 2670 s
   PASS  exceptions   3 of 3 items passed, 2999 s
   PASS  constrained  19 of 19 items passed, 3000 s
   PASS  clocks       16 of 16 items passed, 3000 s
   PASS  sdc          21 of 21 items passed, 3001 s
   PASS  routing      5 of 5 items passed, 3345 s
   PASS  rtl          7 of 7 items passed, 3373 s
   PASS  gatesim      22 of 22 items passed, 3378 s
   PASS  ir           2 of 2 items passed, 3407 s
   PASS  drc          3 of 3 items passed, 3413 s
           note: the deck ran on 80 of the die's 400 windows; --seed draws others
           note: 46854 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3458 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mfit_eco: 30 passed; not applicable: antenna, levels, faults, record

The [frozen] and goals items of that run:

=================== ============ ============ =========================================
Item                Bound        ECO layout   Note
=================== ============ ============ =========================================
pins, pin order     0 changes    0            frozen
outline             0 changes    0            frozen
clock tree          0 changes    0            the 162 changes that ``except`` lists
                                              (solver cells and the ECO's clock
                                              buffers) aside
cells added         10,000       6,330        goal
cells removed       8,000        3,962        goal
cells moved         1,500        518          goal; 768 cells resized besides
nets rerouted       15,000       14,885       goal
=================== ============ ============ =========================================

Sign-off counts 14,885 nets rerouted, where the ECO's route stage released
10,772 nets for the router. The others are nets whose wires differ from the
1.0 database without being released, among them neighbours that the router
moved while it routed the released nets; they were not traced one by one.
The figure lies 115 under the plan's bound.

Static IR drop from sign-off's ir check is 1.00% on VDD and 1.06% on VSS
(7.0 and 7.4 mV), as in release 1.0. Sign-off's power check read 78.59 mW
over its workload at TT (1.0: 77.89 mW), 54.25 mW of it the SRAMs'
estimate. Coverage is 99.4% of lines and 98.9% of branches, and the
gate-level simulation passes all eleven runs, the singular case included,
on the synthesized and on the final netlist, from three random starts and
from all ones.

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

- The release runs on a clean checkout: ``make signoff`` of both
  configurations and ``signoff run signoff/mfit_eco.toml --release``. They
  ran later, on clean checkouts of commit b721eb8, and are run 12.
- A clean checkout of commit 7cea551 rebuilt both layouts and their views
  (``make views eco-layout eco-views``, 19 minutes): the ECO's GDS, netlist,
  SPEF and text views came out byte for byte equal to those of the working
  tree above, and the 1.0 GDS equal to the digest of release 1.0 in
  ``doc/release.rst``.

Worst paths of every group
--------------------------

The worst path of each timing group of the whole sign-off run above, timed
again with the script and groups of run 8 (``make worst-paths
SIGNOFF_OUT=build/signoff/mfit_eco PATHS_RECORD=runs/11-eco.rst``). The
tables between the two comment lines below are generated by
``scripts/worst_paths.py``.

.. Tables from make worst-paths, begin

Figures from the sign-off run in ``build/signoff/mfit_eco`` (commit 7cea551 with 6 changed files).

========================================= ============== ======== ======= ======= =======
Group                                     Check          Slack ps Data ps Skew ps CRPR ps
========================================= ============== ======== ======= ======= =======
Vector-link input                         func SS setup  +80.7    314.5   -38.4   +0.0
par_ready to the output register and FIFO func SS setup  +122.9   308.4   -45.5   +0.0
Parameter-link output                     func SS setup  +174.0   349.5   +10.5   +0.0
Register port and reg_clk                 func SS setup  +667.8   188.3   n/a     n/a
Lane register to register                 func SS setup  +17.7    805.0   -38.5   +22.6
Accumulate loop                           func SS setup  +78.3    723.5   -54.9   +16.9
Solver                                    func SS setup  +30.2    788.4   -54.6   +23.3
Interpolator                              func SS setup  +41.6    779.1   -40.4   +22.9
SRAM read                                 func SS setup  +197.8   584.9   -64.4   +11.1
SRAM write                                func SS setup  +114.0   702.3   -17.8   +11.1
Clock-gate enable                         func SS setup  +289.5   435.1   -90.1   +11.1
Hold in func                              func FF hold   +8.1     32.6    +23.0   -13.6
Setup in shift                            shift SS setup +667.8   188.3   n/a     n/a
Hold in shift                             shift FF hold  +8.1     32.6    +23.0   -13.6
========================================= ============== ======== ======= ======= =======

========================================= ====================================================== ==================================================
Group                                     Startpoint                                             Endpoint
========================================= ====================================================== ==================================================
Vector-link input                         ``vec_valid``                                          ``u_input.count[2]$_SDFF_PP0_/D``
par_ready to the output register and FIFO ``par_ready``                                          ``u_interp.out_q[61]$_DFFE_PP_/D``
Parameter-link output                     ``u_core_reset.stage2$_DFF_P_/QN``                     ``par_valid``
Register port and reg_clk                 ``u_regs.xfer_rdata[2]$_DFFE_PP_/QN``                  ``u_reg_port.reg_rdata[2]$_SDFF_PP0_/D``
Lane register to register                 ``g_lane[1].u_lane.u_product_inputs.q[32]$_DFF_P_/QN`` ``g_lane[1].u_lane.u_weighted.q[96]$_DFF_P_/D``
Accumulate loop                           ``u_accumulator.clear$_SDFF_PP0_/QN``                  ``u_accumulator.sums[951]$_DFF_P_/D``
Solver                                    ``u_solver.g_pipe[1].u_fma.s2_eff_sub$_DFF_P_/QN``     ``u_solver.g_pipe[1].u_fma.s3_mag[7]$_DFF_P_/D``
Interpolator                              ``u_interp.s1_m_q[1]$_DFF_P_/QN``                      ``u_interp.s2_product_q[26]$_DFF_P_/D``
SRAM read                                 ``u_param_store.g_bank[0].u_sram.u_macro/rd_out[120]`` ``u_sequencer.g_slot[1].params_q[72]$_DFF_P_/D``
SRAM write                                ``u_input.fill_q$_SDFFE_PP0P_/QN``                     ``u_ring.g_bank[0].u_sram.u_macro/wd_in[1]``
Clock-gate enable                         ``u_core_reset.stage2$_DFF_P_/QN``                     ``u_sequencer.u_enter_gate.u_icg/ENA``
Hold in func                              ``g_lane[1].u_lane.u_prediction.q[67]$_DFF_P_/QN``     ``g_lane[0].u_lane.u_prediction.q[17]$_DFF_P_/SI``
Setup in shift                            ``u_regs.xfer_rdata[2]$_DFFE_PP_/QN``                  ``u_reg_port.reg_rdata[2]$_SDFF_PP0_/D``
Hold in shift                             ``g_lane[1].u_lane.u_prediction.q[67]$_DFF_P_/QN``     ``g_lane[0].u_lane.u_prediction.q[17]$_DFF_P_/SI``
========================================= ====================================================== ==================================================

========================================= ===========================================================================================================================================
Group                                     What limits it
========================================= ===========================================================================================================================================
Vector-link input                         The port budget: the input arrives 405 ps after the mean clock, ahead of 314.5 ps of data delay.
par_ready to the output register and FIFO The port budget: the input arrives 360 ps after the mean clock, ahead of 308.4 ps of data delay.
Parameter-link output                     The port budget: the output is due 360 ps before the next mean clock, after 349.5 ps of data delay.
Register port and reg_clk                 The 900 ps max-delay bound of the crossing, without clock latency, after 188.3 ps of data delay.
Lane register to register                 The logic depth: 22 cells, led by 7 FAx1 and 2 MAJx2, with 1 buffer or inverter, in 805.0 ps of data delay.
Accumulate loop                           The logic depth: 22 cells, led by 4 INVx1 and 3 AO32x1, with 8 buffers or inverters, in 723.5 ps of data delay.
Solver                                    The logic depth: 26 cells, led by 4 FAx1 and 3 INVx1, with 4 buffers or inverters, in 788.4 ps of data delay.
Interpolator                              The logic depth: 20 cells, led by 4 MAJx2 and 3 FAx1, with 1 buffer or inverter, in 779.1 ps of data delay.
SRAM read                                 The SRAM's clock-to-output of 239.8 ps, in 584.9 ps of data delay.
SRAM write                                The logic depth: 11 cells, led by 3 BUFx2 and 2 INVx1, with 8 buffers or inverters, in 702.3 ps of data delay.
Clock-gate enable                         The gate's clock pin, 90.1 ps earlier in the tree than the launching clock pin, and its 69.4 ps enable setup.
Hold in func                              A direct connection from the launching flop, 32.6 ps with its clock-to-output, against a capture clock 23.0 ps later than the launch clock.
Setup in shift                            The 900 ps max-delay bound of the crossing, without clock latency, after 188.3 ps of data delay.
Hold in shift                             A direct connection from the launching flop, 32.6 ps with its clock-to-output, against a capture clock 23.0 ps later than the launch clock.
========================================= ===========================================================================================================================================

============== ===== ======== =========================================================
Unit           Gates Worst ps Enable pin
============== ===== ======== =========================================================
lane 0         38    +399.0   ``g_lane[0].u_lane.u_products.u_gate.u_icg/ENA``
lane 1         38    +411.2   ``g_lane[1].u_lane.u_products.u_gate.u_icg/ENA``
accumulator    3     +309.2   ``u_accumulator.u_snapshot.u_gate.u_icg/ENA``
solver         75    +360.4   ``u_solver.g_pipe[1].u_fma.u_gate_s3.u_icg/ENA``
interpolator   30    +300.0   ``u_interp.g_entry[1].g_field[0].u_field_gate.u_icg/ENA``
registers      11    +351.3   ``u_regs.u_rdata_gate.u_icg/ENA``
sequencer      11    +289.5   ``u_sequencer.u_enter_gate.u_icg/ENA``
ring and input 9     +315.6   ``u_input.u_rows_gate.u_icg/ENA``
the rest       128   +364.6   ``u_weight_table.g_entry[38].u_work_gate.u_icg/ENA``
============== ===== ======== =========================================================

.. Tables from make worst-paths, end
