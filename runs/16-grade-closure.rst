Run 16: the 1.25 GHz grade, hold at the ports and the whole sign-off
=====================================================================

Run 15 left hold at FF 6.2 ps short on ``scan_in[14]`` and 0.5 ps short on
``scan_in[13]``, in both modes. This run repairs the clk inputs against the
register that sign-off takes as their reference, rebuilds the layout from
commit 353b6d8 and signs it off with ``--record``.

Cause and fix
-------------

The SDC counts each port budget from the mean clock arrival at the
registers, through the helper that sign-off installs. Sign-off times each
corner in a session of its own and takes the register nearest that corner's
mean. The layout tool loads both corners at once, its branch of the helper
picks another register, and at FF the clk inputs came out 10.5 ps better in
the layout tool than in sign-off. The ECO stage now finds sign-off's FF
reference the same way, times the clk inputs (vector link, par_ready,
scan_en and the 15 clk scan inputs) against it with 4 ps more in hand, and
repairs hold with scan_en free to an 8 ps margin:

.. code-block:: text

   with the SDC's reference: worst hold from the clk inputs at fast: -6.0 ps (scan_in[13])
   sign-off's fast-corner reference of clk: u_weight_table.g_entry[2].staged[4]$_DFF_P_/CLK, 177.6 ps against a mean of 177.6 ps
   with sign-off's fast reference and 4 ps in hand: worst hold from the clk inputs at fast: -16.1 ps (scan_in[13])
   43 cells added, removed or resized
   after the ECO: worst hold from the clk inputs at fast: 8.1 ps (vec_data[48])

The repair changed 43 cells, 42 more in all, and setup did not move
(+8.7 ps in the layout tool, +11.4 ps at sign-off). A build in a second folder
and the build in ``build/mfit_1g25`` gave the same GDS, netlist and SPEF
digests.

=============================== ============ ============
Sign-off slack                  Run 15       Run 16
=============================== ============ ============
Setup, func SS                  +11.4 ps     +11.4 ps
Hold, func and shift FF         -6.2 ps      +8.2 ps
Hold, func and shift SS         +21.5 ps     +21.5 ps
Hold, func and shift TT         +7.1 ps      +15.1 ps
Worst hold at FF                scan_in[14]  into an SRAM
                                             input
=============================== ============ ============

Project checks
--------------

``make project-checks`` on the same layout (built in a second folder,
``build/g2``) passed every check: the floorplan, the layout check, the
equivalence of the final netlist with the RTL, the four-state run, the bench
from 60 random starts, the views, the scan shift through all 16 chains, and
the targets below. The layout check first failed because it still read the
list of open items from ``signoff/pending``; it now reads ``tb/pending`` and
passed.

============================== ============= ==================================
Target                         Limit         Measured
============================== ============= ==================================
SLVT share of cells            at most 28%   22.74%
Flops behind clock gates       at least 90%  96.64%
Idle / full load at TT         at most 15%   9.69% (4.25 of 43.85 mW)
Preview / full load at TT      at most 45%   28.18% (12.36 mW)
Floorplan utilization          63 +- 2%      63.75%
Final utilization              reported      68.00% (68.37% with taps)
Product nets over unusable     no toggle     none in either lane
and zero-weight tiles
============================== ============= ==================================

The power figures are the standard cells' at TT from a gate-level run of
the final netlist with extracted wires and no cell delays, so glitch power
is left out. At 800 ps the lanes draw 21.37 mW of the full load, the clock
tree ahead of the gates 2.45 mW (57.8% of idle), and leakage 0.36 to
0.49 mW. The clock report gives register arrivals of 275.9 to 309.4 ps at
SS (33.4 ps spread) from 1,013 tree buffers, and the SDC sets no limit on
clock slew, so the clock-slew check has nothing to hold.

Whole sign-off
--------------

``signoff run signoff/mfit_1g25.toml --record -j 4`` on the working tree of
commit fb5247f, whose layout inputs are those of commit 353b6d8, took 47
minutes and wrote the grade's 23 rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  slack        36 of 36 items passed, 883 s
   PASS  gatesim      20 of 20 items passed, 2157 s
   PASS  power        4 of 4 items passed, 2201 s
   PASS  ir           2 of 2 items passed, 2486 s
   PASS  drc          3 of 3 items passed, 2590 s
           note: the deck ran on 80 of the die's 400 windows; --seed draws others
           note: 45741 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2824 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mfit_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record

The lines above are an excerpt: lock, size, structure, design, placement,
grid, bench, coverage, equiv, crossings, lvs, macros, electrical,
parasitics, corners, constrained, exceptions, clocks, sdc, routing and rtl
passed as well. Its figures:

=============================== ================================================
Figure                          Value
=============================== ================================================
Setup, func SS                  +11.4 ps (shift SS +543.8 ps)
Hold, func and shift FF         +8.2 ps, register into an SRAM write-data pin
Hold, func SS and TT            +21.5 ps and +15.1 ps
Static IR drop at TT            VDD 1.26% (8.85 mV), VSS 1.56% (10.9 mV)
Power over sign-off's workload  89.34 mW at TT, 60.87 mW of it the SRAMs'
                                estimate, 1.66 mW leakage
Cells                           88,161 synthesized, 103,787 placed
Clock                           275 ps mean insertion at SS, 28.5 ps skew
Coverage                        99.3% of lines, 98.8% of branches
Mutants                         90% general, 95% control, four survivors
Wire                            670,197 um, no router violation
=============================== ================================================

The IR drop rose from 1.00 and 1.06% in release 1.1 with the SRAM power
scaled by 1.125 and the faster clock, and its worst point is the clock
buffer of an SRAM, as in 1.1. Every timing and power figure that touches an
SRAM rests on the macros' typical-only abstracts and is an estimate.

The grade's LEF and pin order equal release 1.1's, which the committed
views show:

.. code-block:: text

   $ diff views/mfit.lef views/1.2/mfit.lef && diff views/mfit_pins.txt views/1.2/mfit_pins.txt && echo same
   same

What changed and what it gained
-------------------------------

=========================== ======================================== ===========================
Change                      What it is                               What it gained
=========================== ======================================== ===========================
RTL                         none: release 1.1's function, merged     n/a
                            into the mainline
Synthesis                   the same script against 800 ps           faster adders and
                                                                     multipliers, +319 cells
Floorplan                   none: the 1.0 outline, macros, pins      the same LEF and pin order
                            and power grid                           as release 1.1
Clock tree                  none: the 1.0 settings                   28.5 ps skew, 275 ps
                                                                     insertion at SS
Placement and route repair  the same stages, more SLVT cells         setup met, SLVT 22.7%
                            (22.7% against 12.5% in 1.1)
ECO stage                   hold of the clk inputs against           hold at FF from -6.2 to
                            sign-off's reference, 8 ps margin        +8.2 ps
=========================== ======================================== ===========================

Worst paths at 800 ps
---------------------

``make worst-paths SIGNOFF_OUT=build/signoff/record PATHS_RECORD=runs/16-grade-closure.rst``
times the worst path of each group again from the whole sign-off run's
files, with the groups of run 8, and writes the tables below.

.. Tables from make worst-paths, begin

Figures from the sign-off run in ``build/signoff/record`` (commit fb5247f with 8 changed files).

========================================= ============== ======== ======= ======= =======
Group                                     Check          Slack ps Data ps Skew ps CRPR ps
========================================= ============== ======== ======= ======= =======
Vector-link input                         func SS setup  +39.4    267.6   -37.8   +0.0
par_ready to the output register and FIFO func SS setup  +83.1    245.5   -49.9   +0.0
Parameter-link output                     func SS setup  +173.7   239.5   +0.2    +0.0
Register port and reg_clk                 func SS setup  +543.8   199.1   n/a     n/a
Lane register to register                 func SS setup  +11.4    681.1   -57.7   +11.5
Accumulate loop                           func SS setup  +49.0    671.3   -37.0   +16.5
Solver                                    func SS setup  +13.8    711.7   -39.7   +11.5
Interpolator                              func SS setup  +29.0    687.0   -36.2   +11.5
SRAM read                                 func SS setup  +138.8   561.5   -47.0   +11.5
SRAM write                                func SS setup  +88.8    615.2   -30.5   +11.5
Clock-gate enable                         func SS setup  +140.8   482.8   -98.6   +11.5
Hold in func                              func FF hold   +8.2     98.4    +37.6   -7.4
Setup in shift                            shift SS setup +543.8   199.1   n/a     n/a
Hold in shift                             shift FF hold  +8.2     98.4    +37.6   -7.4
========================================= ============== ======== ======= ======= =======

========================================= ====================================================== ====================================================
Group                                     Startpoint                                             Endpoint
========================================= ====================================================== ====================================================
Vector-link input                         ``vec_valid``                                          ``u_input.count[1]$_SDFF_PP0_/D``
par_ready to the output register and FIFO ``par_ready``                                          ``u_interp.fifo_count_q[2]$_SDFF_PP0_/D``
Parameter-link output                     ``u_interp.out_valid_q$_SDFFE_PP0P_/QN``               ``par_valid``
Register port and reg_clk                 ``u_reg_port.xfer_wdata[23]$_DFF_P_/QN``               ``u_regs.cmd_wdata_q[23]$_DFF_P_/D``
Lane register to register                 ``g_lane[0].u_lane.u_entries.q[8]$_DFF_P_/QN``         ``g_lane[0].u_lane.u_weight.q[12]$_DFF_P_/D``
Accumulate loop                           ``u_accumulator.clear$_SDFF_PP0_/QN``                  ``u_accumulator.sums[1231]$_DFF_P_/D``
Solver                                    ``u_solver.g_pipe[0].u_fma.s2_eff_sub$_DFF_P_/QN``     ``u_solver.g_pipe[0].u_fma.s3_mag[64]$_DFF_P_/D``
Interpolator                              ``u_interp.s1_m_q[2]$_DFF_P_/QN``                      ``u_interp.s2_product_q[26]$_DFF_P_/D``
SRAM read                                 ``u_param_store.g_bank[0].u_sram.u_macro/rd_out[120]`` ``u_sequencer.g_slot[0].params_q[63]$_DFF_P_/D``
SRAM write                                ``u_input.fill_q$_SDFFE_PP0P_/QN``                     ``u_ring.g_bank[0].u_sram.u_macro/wd_in[7]``
Clock-gate enable                         ``u_input.start_q$_SDFF_PP0_/QN``                      ``u_sequencer.u_retire_gate.u_icg/ENA``
Hold in func                              ``u_sequencer.g_slot[1].params_q[62]$_DFF_P_/QN``      ``u_param_store.g_bank[1].u_sram.u_macro/wd_in[62]``
Setup in shift                            ``u_reg_port.xfer_wdata[23]$_DFF_P_/QN``               ``u_regs.cmd_wdata_q[23]$_DFF_P_/D``
Hold in shift                             ``u_sequencer.g_slot[1].params_q[62]$_DFF_P_/QN``      ``u_param_store.g_bank[1].u_sram.u_macro/wd_in[62]``
========================================= ====================================================== ====================================================

========================================= ===============================================================================================================
Group                                     What limits it
========================================= ===============================================================================================================
Vector-link input                         The port budget: the input arrives 405 ps after the mean clock, ahead of 267.6 ps of data delay.
par_ready to the output register and FIFO The port budget: the input arrives 360 ps after the mean clock, ahead of 245.5 ps of data delay.
Parameter-link output                     The port budget: the output is due 360 ps before the next mean clock, after 239.5 ps of data delay.
Register port and reg_clk                 The 800 ps max-delay bound of the crossing, without clock latency, after 199.1 ps of data delay.
Lane register to register                 The logic depth: 28 cells, led by 10 FAx1 and 4 INVx1, with 8 buffers or inverters, in 681.1 ps of data delay.
Accumulate loop                           The logic depth: 21 cells, led by 3 AO221x1 and 3 FAx1, with 6 buffers or inverters, in 671.3 ps of data delay.
Solver                                    The logic depth: 24 cells, led by 3 AO21x1 and 3 INVx1, with 3 buffers or inverters, in 711.7 ps of data delay.
Interpolator                              The logic depth: 21 cells, led by 7 FAx1 and 3 AO21x1, with 2 buffers or inverters, in 687.0 ps of data delay.
SRAM read                                 The SRAM's clock-to-output of 239.8 ps, in 561.5 ps of data delay.
SRAM write                                The logic depth: 12 cells, led by 3 BUFx2 and 2 BUFx4, with 9 buffers or inverters, in 615.2 ps of data delay.
Clock-gate enable                         The gate's clock pin, 98.6 ps earlier in the tree than the launching clock pin, and its 62.2 ps enable setup.
Hold in func                              A short path of 2 cells and 98.4 ps, against a capture clock 37.6 ps later than the launch clock.
Setup in shift                            The 800 ps max-delay bound of the crossing, without clock latency, after 199.1 ps of data delay.
Hold in shift                             A short path of 2 cells and 98.4 ps, against a capture clock 37.6 ps later than the launch clock.
========================================= ===============================================================================================================

============== ===== ======== =========================================================
Unit           Gates Worst ps Enable pin
============== ===== ======== =========================================================
lane 0         38    +367.5   ``g_lane[0].u_lane.u_operands_2.u_gate.u_icg/ENA``
lane 1         38    +312.3   ``g_lane[1].u_lane.u_quadratic.u_gate.u_icg/ENA``
accumulator    3     +285.5   ``u_accumulator.u_snapshot.u_gate.u_icg/ENA``
solver         75    +228.4   ``u_solver.g_pipe[1].u_fma.u_gate_s3.u_icg/ENA``
interpolator   30    +271.8   ``u_interp.g_entry[0].g_field[1].u_field_gate.u_icg/ENA``
registers      11    +261.2   ``u_regs.u_wrk_gate.u_icg/ENA``
sequencer      11    +140.8   ``u_sequencer.u_retire_gate.u_icg/ENA``
ring and input 9     +253.9   ``u_input.u_rows_gate.u_icg/ENA``
the rest       128   +218.2   ``u_weight_table.g_entry[35].u_work_gate.u_icg/ENA``
============== ===== ======== =========================================================

.. Tables from make worst-paths, end
