Run 19: power recovery of the 1.25 GHz grade, SRAM clocks gated
================================================================

Release 1.2 drew 89.34 mW over sign-off's workload at TT, 60.87 mW of it in
the SRAMs' estimate. The ten macro clocks ran ungated, and the abstracts
charge 1.345 pJ on each transition of a macro's clock pin whether the macro
is enabled or not, so the macros drew the same in every window. This run
gates each macro's clock by its access, rebuilds the layout with the gates
beside their macros, and signs it off against the new power limit of
67.0 mW. The plan is the specification's section *Memory clock gating*.

Cause and fix
-------------

``make sram-access`` counted the accesses of each macro over the workload
on the RTL. A ring bank is read or written in 25.9% of the cycles of the
full window, 7.7% of the preview window and never in the idle window, and a
parameter-store bank in at most 0.13% of any window. Each macro now takes
its clock through its own clock gate, enabled by the macro's chip enable
and opened by ``scan_en`` in shift (commit 378c5b0). The function is
unchanged cycle for cycle, since a stopped clock drops only edges on which
the macro neither reads nor writes.

The clock-tree stage first kept its 1.2 recipe, with the synthesized ICGx1
in place of the SRAM's clock buffer. The gate took 190 ps and a 387 ps
slew into the 25 fF clock pin at SS, the macros were clocked up to 500 ps
after the start of the tree against about 290 ps at the registers, and hold
repair padded 4,582 endpoints with 6,637 buffers:

.. code-block:: text

   1 25.5 386.6 190.4 1204.8 ^ u_ring.g_bank[4].u_sram_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   [INFO RSZ-0032] Inserted 6637 hold buffers.
   164.38  500.22 latency
           335.84 skew

The stage now places each gate beside its macro's clock pin, outside the
halo, sizes it to ICGx5 in SLVT and hangs it on the net that feeds the
nearest leaf buffer, where the 1.2 flow put a BUFx12 (commit a527c66).
The tree stage's hold repair then padded 3,725 endpoints with 4,230 buffers,
against 6,010 in release 1.2, and the ECO stage left setup at +7.4 ps and
hold at FF at +8.1 ps in the layout tool.

On the way, two project checks proved wrong. The power windows and the
isolation check ran the bench at its default 900 ps clock, so release 1.2's
window figures were taken at 1.11 GHz; both now pass the period of
``design.json`` (commit 2d4beb0), and release 1.2's layout was measured
again at 800 ps below. The scan shift simulation could not load the gated
netlist, because the swapped gates had no simulation model there; it now
gives every clock-gate cell the testbench's gate model and checks that each
SRAM takes a clock edge in every shift cycle (commit 2f07ada).

Sign-off
--------

``signoff run signoff/mfit_1g25.toml -j 4`` on the layout of commit
8f4f68e (run r19a, 47 minutes) passed every check but the record, which
still held release 1.2's power:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1860 s
   PASS  ir           2 of 2 items passed, 2221 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       24 of 25 items passed, 0 s
           fail power_mw: 59.133, recorded as 89.341 (within 1.79)
   SIGNOFF FAIL mfit_1g25 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

``signoff run signoff/mfit_1g25.toml --record -j 4`` on the same layout,
from the working tree of commit 846435f, whose layout inputs are those of
commit 53aa193, then wrote the grade's rows of ``runs/signoff.csv`` again
in 49 minutes (run folder ``build/signoff/record13``), with every figure of
run r19a repeated:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1783 s
   PASS  ir           2 of 2 items passed, 2356 s
   PASS  drc          3 of 3 items passed, 2741 s
   PASS  mutants      2 of 2 items passed, 2943 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mfit_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record

The lines above are an excerpt: the other 24 checks passed as well.
``make project-checks`` on the same layout passed every check: the
floorplan, the layout check, equivalence of the final netlist with the RTL,
the four-state run, the bench from 60 random starts, the views, the scan
shift through all 16 chains with every SRAM clocked on each of the 1,393
shift edges, the SLVT share (20.74%), the utilization (63.73% at the
floorplan, 67.66% final), the gated-flop share (96.6%), the power windows
and the operand isolation.

=============================== ==================== ====================
Figure (sign-off)               Release 1.2 (run 16) Release 1.3
=============================== ==================== ====================
Power over the workload at TT   89.34 mW             59.13 mW
of which the SRAMs              60.87 mW             31.10 mW
of which the limits' fixed      25.88 mW             25.88 mW
SRAM power
of which the standard cells     28.47 mW             28.03 mW
Leakage                         1.66 mW              1.64 mW
Setup, func SS                  +11.4 ps             +13.0 ps
Setup, shift SS                 +543.8 ps            +500.4 ps
Hold, func and shift FF         +8.2 ps              +8.1 ps
Hold, func and shift SS and TT  +21.5 and +15.1 ps   +24.1 and +15.3 ps
Static IR drop at TT            VDD 1.26%, VSS 1.56% VDD 1.22%, VSS 1.30%
Cells                           88,161 synthesized,  88,090 synthesized,
                                103,787 placed       101,575 placed
Clock                           275 ps insertion,    272 ps insertion,
                                28.5 ps skew         37.9 ps skew
Wire                            670,197 um           668,331 um
Coverage, mutants               99.3% and 98.8%;     the same
                                90% and 95%
=============================== ==================== ====================

The power limit is met with 7.87 mW to spare. The SRAMs' part of it is the
abstracts' 5.22 mW at the workload's access rate and the fixed 25.88 mW
that the limits add for the IR analysis, which no change of the design can
lower. The worst IR point moved from an SRAM clock buffer to the lanes'
clock buffers. Every figure that touches an SRAM rests on its typical-only
abstract and is an estimate.

Power windows
-------------

``make power-windows`` on the gated layout, and the same script, with
``BUILD_DIR`` and ``POWER_DIR`` set, on release 1.2's layout rebuilt from
commit 543964b (its GDS and netlist digests equal those of
``doc/release.rst``). Both at 800 ps and TT, with extracted parasitics and
no glitch power:

========= ============ ============ ============ ============ ============ ============
Window    Cells, 1.2   Cells, 1.3   SRAMs, 1.2   SRAMs, 1.3   Block, 1.2   Block, 1.3
          (measured)   (measured)   (estimate)   (estimate)   (estimate)   (estimate)
========= ============ ============ ============ ============ ============ ============
full      48.85 mW     48.40 mW     34.98 mW     8.32 mW      83.84 mW     56.72 mW
idle      4.28 mW      3.84 mW      34.91 mW     1.29 mW      39.19 mW     5.13 mW
preview   13.40 mW     13.06 mW     34.94 mW     3.39 mW      48.34 mW     16.44 mW
========= ============ ============ ============ ============ ============ ============

================================= ============ ============ ============
Ratio to full load                Limit        Release 1.2  Release 1.3
================================= ============ ============ ============
Cells, idle                       15%          8.76%        7.94%
Cells, preview                    45%          27.42%       26.97%
Block, idle (estimate)            15%          46.75%       9.05%
Block, preview (estimate)         45%          57.66%       28.99%
Block with the fixed SRAM power   not judged   59.31%,      37.55%,
(idle, preview)                                67.64%       51.24%
================================= ============ ============ ============

Release 1.2's figures at 900 ps, which run 16 and the README gave (43.85,
4.25 and 12.36 mW, ratios 9.69% and 28.18%), are corrected by the first
column. The block's ratios count the SRAMs' edge-counted estimate and not
the fixed power, which does not follow the workload.

By unit, from ``make power-breakdown``:

=============================== ============ ============ ============ ============
Unit                            Full, 1.2    Full, 1.3    Idle, 1.2    Idle, 1.3
=============================== ============ ============ ============ ============
lanes                           24.020       23.886       0.162        0.162
accumulator                     9.731        9.461        0.013        0.013
solver                          3.459        3.452        0.385        0.383
other logic                     0.981        0.964        0.490        0.491
clock tree ahead of the gates   2.454        2.042        2.454        2.042
clock gates                     0.321        0.373        0.150        0.161
clock tree behind the gates     7.530        7.884        0.136        0.127
leakage of every cell           0.356        0.337        0.489        0.464
standard cells                  48.853       48.398       4.279        3.844
=============================== ============ ============ ============ ============

Figures in mW. The clock tree ahead of the gates lost 0.41 mW in every
window: the ten BUFx12 SRAM clock buffers, which switched every cycle, gave
way to the gates, whose clock pins count under the clock gates.

============================== ============ ============
Leakage                        Release 1.2  Release 1.3
============================== ============ ============
Cells at TT                    0.323 mW     0.309 mW
Cells at SS                    2.162 mW     2.084 mW
of which SLVT, TT and SS       0.294, 1.850 0.277, 1.743
SRAMs (typical view)           1.289 mW     1.289 mW
SLVT share of cells            22.74%       20.74%
============================== ============ ============

What each change gained
-----------------------

=============================== ===================================== ==================================
Change                          What it is                            What it gained
=============================== ===================================== ==================================
SRAM clock gates (RTL)          each macro clocked by its own access  SRAMs' abstract power over the
                                                                      workload from 34.99 to 5.22 mW;
                                                                      block idle from 39.19 to 5.13 mW
Gates beside the macros, ICGx5  the gate in the place of the 1.2      tree ahead of the gates from 2.45
(clock tree)                    SRAM clock buffer                     to 2.04 mW; 4,230 hold buffers
                                                                      against 6,637 with the ICGx1
Layout, same floorplan          a new layout of the same stages       setup +13.0 ps, SLVT 20.74%
=============================== ===================================== ==================================

Further recovery
----------------

The breakdown leaves two places that the plan named. The clock tree ahead
of the gates, 2.04 mW in every window, drives the 351 register clock gates,
576 ungated flops and the ten SRAM gates, and only fewer ungated sinks
would lower it, which is an RTL change for 0.9 mW of flop clock pins at
most. The SLVT cells leak 0.28 mW at TT, 0.5% of the sign-off figure; the
layout tool's power recovery (``repair_timing -recover_power 100``) on the
final layout with sign-off's parasitics changed no cell. Neither gain
justified a further layout change, and the power limit has 7.87 mW to
spare, so none was made.

SRAM paths and clocks
---------------------

``make clock-report`` on the gated layout (SS, ps):

============================ ======= ======= ======= ======== ========= ==========
SRAM                         Clock   Drivers Takers  Setup in Setup out Hold in FF
============================ ======= ======= ======= ======== ========= ==========
store bank 0                 302.4   301.2   299.5   161.2    48.8      20.9
store bank 1                 304.3   301.2   299.5   165.9    48.8      15.8
ring banks 0 to 7            326.4   296.9   295.7   48.6     100.3     8.9
                             to                      to                 to
                             332.4                   107.4              14.7
============================ ======= ======= ======= ======== ========= ==========

The ring banks are clocked 30 to 36 ps after the registers around them, so
the tree stage pads hold into them, and the padding costs setup at SS more
than the skew gives back. Setup out is the worst slack at the endpoints
that the read data reaches, over every path there.

Worst paths
-----------

``make worst-paths`` on the record run's files times the worst path of each
group again. Every group is within 1 ps of sign-off.

.. Tables from make worst-paths, begin

Figures from the sign-off run in ``build/signoff/record13`` (commit 846435f with 8 changed files).

========================================= ============== ======== ======= ======= =======
Group                                     Check          Slack ps Data ps Skew ps CRPR ps
========================================= ============== ======== ======= ======= =======
Vector-link input                         func SS setup  +30.1    297.9   -23.1   +0.0
par_ready to the output register and FIFO func SS setup  +83.6    262.8   -30.9   +0.0
Parameter-link output                     func SS setup  +137.6   277.2   +1.7    +0.0
Register port and reg_clk                 func SS setup  +500.4   239.9   n/a     n/a
Lane register to register                 func SS setup  +13.0    696.0   -62.0   +12.1
Accumulate loop                           func SS setup  +58.1    622.2   -72.2   +12.1
Solver                                    func SS setup  +19.1    699.2   -47.7   +12.1
Interpolator                              func SS setup  +30.2    663.3   -59.2   +12.1
SRAM read                                 func SS setup  +118.2   582.8   -47.4   +12.1
SRAM write                                func SS setup  +56.1    676.8   -2.2    +12.1
Clock-gate enable                         func SS setup  +84.0    606.9   -74.1   +38.5
SRAM clock-gate enable                    func SS setup  +84.0    606.9   -74.1   +38.5
Hold into the SRAMs                       func FF hold   +12.3    118.0   +53.6   -7.9
Hold at the SRAM clock gates              func FF hold   +76.7    101.6   +33.1   -7.9
Hold in func                              func FF hold   +8.1     38.0    +24.3   -11.5
Setup in shift                            shift SS setup +500.4   239.9   n/a     n/a
Hold in shift                             shift FF hold  +8.1     38.0    +24.3   -11.5
========================================= ============== ======== ======= ======= =======

========================================= ====================================================== =================================================
Group                                     Startpoint                                             Endpoint
========================================= ====================================================== =================================================
Vector-link input                         ``vec_valid``                                          ``u_input.count[1]$_SDFF_PP0_/D``
par_ready to the output register and FIFO ``par_ready``                                          ``u_interp.out_q[13]$_DFFE_PP_/D``
Parameter-link output                     ``u_core_reset.stage2$_DFF_P_/QN``                     ``par_valid``
Register port and reg_clk                 ``u_reg_port.xfer_wdata[9]$_DFF_P_/QN``                ``u_regs.cmd_wdata_q[9]$_DFF_P_/D``
Lane register to register                 ``g_lane[0].u_lane.u_weighted.q[10]$_DFF_P_/QN``       ``g_lane[0].u_lane.u_moments.q[68]$_DFF_P_/D``
Accumulate loop                           ``u_accumulator.clear$_SDFF_PP0_/QN``                  ``u_accumulator.sums[891]$_DFF_P_/D``
Solver                                    ``u_solver.g_pipe[1].u_fma.s2_eff_sub$_DFF_P_/QN``     ``u_solver.g_pipe[1].u_fma.s3_mag[63]$_DFF_P_/D``
Interpolator                              ``u_interp.s1_m_q[2]$_DFF_P_/QN``                      ``u_interp.s2_product_q[24]$_DFF_P_/D``
SRAM read                                 ``u_param_store.g_bank[0].u_sram.u_macro/rd_out[120]`` ``u_sequencer.g_slot[0].params_q[44]$_DFF_P_/D``
SRAM write                                ``u_sequencer.rd_col_q[2]$_SDFFE_PP0P_/QN``            ``u_ring.g_bank[4].u_sram.u_macro/addr_in[2]``
Clock-gate enable                         ``u_input.count[0]$_SDFF_PP0_/QN``                     ``u_ring.g_bank[5].u_sram_gate.u_icg/ENA``
SRAM clock-gate enable                    ``u_input.count[0]$_SDFF_PP0_/QN``                     ``u_ring.g_bank[5].u_sram_gate.u_icg/ENA``
Hold into the SRAMs                       ``u_input.g_entry[1].word_q[28]$_DFF_P_/QN``           ``u_ring.g_bank[1].u_sram.u_macro/wd_in[28]``
Hold at the SRAM clock gates              ``u_input.col_q[1]$_SDFFE_PP0P_/QN``                   ``u_ring.g_bank[4].u_sram_gate.u_icg/ENA``
Hold in func                              ``g_lane[0].u_lane.u_products.q[440]$_DFF_P_/QN``      ``u_accumulator.u_snapshot.q[1304]$_DFF_P_/SI``
Setup in shift                            ``u_reg_port.xfer_wdata[9]$_DFF_P_/QN``                ``u_regs.cmd_wdata_q[9]$_DFF_P_/D``
Hold in shift                             ``g_lane[0].u_lane.u_products.q[440]$_DFF_P_/QN``      ``u_accumulator.u_snapshot.q[1304]$_DFF_P_/SI``
========================================= ====================================================== =================================================

========================================= ===========================================================================================================================================
Group                                     What limits it
========================================= ===========================================================================================================================================
Vector-link input                         The port budget: the input arrives 405 ps after the mean clock, ahead of 297.9 ps of data delay.
par_ready to the output register and FIFO The port budget: the input arrives 360 ps after the mean clock, ahead of 262.8 ps of data delay.
Parameter-link output                     The port budget: the output is due 360 ps before the next mean clock, after 277.2 ps of data delay.
Register port and reg_clk                 The 800 ps max-delay bound of the crossing, without clock latency, after 239.9 ps of data delay.
Lane register to register                 The logic depth: 22 cells, led by 5 FAx1 and 3 INVx2, with 5 buffers or inverters, in 696.0 ps of data delay.
Accumulate loop                           Clock skew: the capture clock comes 72.2 ps before the launch clock.
Solver                                    The logic depth: 26 cells, led by 4 AO21x1 and 2 OAI21x1, with 2 buffers or inverters, in 699.2 ps of data delay.
Interpolator                              The logic depth: 23 cells, led by 6 MAJx2 and 3 AO21x1, with 3 buffers or inverters, in 663.3 ps of data delay.
SRAM read                                 The SRAM's clock-to-output of 239.8 ps, in 582.8 ps of data delay.
SRAM write                                The logic depth: 13 cells, led by 4 BUFx4 and 3 INVx2, with 10 buffers or inverters, in 676.8 ps of data delay.
Clock-gate enable                         The gate's clock pin, 74.1 ps earlier in the tree than the launching clock pin, and its 46.5 ps enable setup.
SRAM clock-gate enable                    The gate's clock pin, 74.1 ps earlier in the tree than the launching clock pin, and its 46.5 ps enable setup.
Hold into the SRAMs                       A short path of 4 cells and 118.0 ps, against a capture clock 53.6 ps later than the launch clock.
Hold at the SRAM clock gates              A short path of 3 cells and 101.6 ps, against a capture clock 33.1 ps later than the launch clock.
Hold in func                              A direct connection from the launching flop, 38.0 ps with its clock-to-output, against a capture clock 24.3 ps later than the launch clock.
Setup in shift                            The 800 ps max-delay bound of the crossing, without clock latency, after 239.9 ps of data delay.
Hold in shift                             A direct connection from the launching flop, 38.0 ps with its clock-to-output, against a capture clock 24.3 ps later than the launch clock.
========================================= ===========================================================================================================================================

============== ===== ======== =========================================================
Unit           Gates Worst ps Enable pin
============== ===== ======== =========================================================
lane 0         38    +366.9   ``g_lane[0].u_lane.u_products.u_gate.u_icg/ENA``
lane 1         38    +338.8   ``g_lane[1].u_lane.u_error.u_gate.u_icg/ENA``
accumulator    3     +302.6   ``u_accumulator.u_snapshot.u_gate.u_icg/ENA``
solver         75    +324.4   ``u_solver.u_convert.u_gate_s1.u_icg/ENA``
interpolator   30    +259.9   ``u_interp.g_entry[2].g_field[3].u_field_gate.u_icg/ENA``
registers      11    +176.8   ``u_regs.u_wrk_gate.u_icg/ENA``
sequencer      11    +190.6   ``u_sequencer.g_slot[1].u_set_gate.u_icg/ENA``
ring and input 17    +84.0    ``u_ring.g_bank[5].u_sram_gate.u_icg/ENA``
the rest       130   +174.2   ``u_param_store.g_bank[1].u_sram_gate.u_icg/ENA``
============== ===== ======== =========================================================

.. Tables from make worst-paths, end

What failed or went unchecked
-----------------------------

- The first clock tree with the ICGx1 gates (above), and the first sign-off
  run's record check.
- The scan shift simulation of the gated netlist, until the gates had a
  model.
- Release 1.2's power windows, which ran at 900 ps.
- Glitch power is left out, and every SRAM figure is an estimate.
- The path from ``scan_en`` to the gates' test enables is timed in neither
  mode, as for every clock gate.
