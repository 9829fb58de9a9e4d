Run 8: worst paths of every group
=================================

This run names the worst path of each timing group of the block, with its
data delay, clock skew and what limits it, from the reports of the whole
sign-off run that was recorded on a clean checkout of commit 329b3d6, the
closing layout of run 7. The script was first written and checked on the
recorded run of run 6 (commit f49b0f6), where every slack also matched
sign-off's.

How the paths are found
-----------------------

Sign-off's timing table of each mode and corner holds, for every endpoint,
its worst slack and the startpoint of that path. ``scripts/worst_paths.py``
sorts these rows into the groups below by the names of their endpoint and
startpoint, and takes the row with the least slack in each group. It then
times each of these paths again with ``report_checks -from START -to END
-format full_clock_expanded`` in OpenROAD, from the files that sign-off's
own timing script read for that mode and corner: the Liberty files, the
routed layout, the extracted parasitics and the SDC, with propagated clocks
and on-chip variation. The script fails if a group has no path, if a slack
differs from sign-off's by more than 1 ps, or if the derates of its session
differ from those of sign-off's effective SDC.

========================= ============== ========================================= ==================================
Group                     Check          Endpoint                                  Startpoint
========================= ============== ========================================= ==================================
Vector-link input         func SS setup  any                                       ``vec_valid``, ``vec_data``
par_ready                 func SS setup  any                                       ``par_ready``
Parameter-link output     func SS setup  ``par_valid``, ``par_data``               any
Register port and reg_clk func SS setup  ``reg_*`` port, or in ``u_reg_port``      or the same for the startpoint
                                         or ``u_reg_reset``
Lane register to register func SS setup  register D pin in ``g_lane[*]``           register in ``g_lane[*]``
Accumulate loop           func SS setup  D pin of ``u_accumulator.sums``           register in ``u_accumulator``
Solver                    func SS setup  register D pin in ``u_solver``            any register
Interpolator              func SS setup  register D pin in ``u_interp``            any register
SRAM read                 func SS setup  any                                       SRAM ``rd_out``
SRAM write                func SS setup  SRAM ``addr_in``, ``wd_in``, ``we_in``,   any
                                         ``ce_in``
Clock-gate enable         func SS setup  ``ENA`` of a clock gate                   any
Hold in func              func FF hold   any                                       any
Setup in shift            shift SS setup any                                       any
Hold in shift             shift FF hold  any                                       any
========================= ============== ========================================= ==================================

Scan-in pins are left out of the functional setup groups, because scan_en
is held at 0 there, and they are kept in the hold and shift rows. Note that
the table keeps one startpoint for each endpoint, so a group must be
defined by its endpoint wherever another path into the same register is
worse. This is why the accumulate loop is the set of paths into the
``sums`` register: the worst path into every one of its 1,512 bits starts
at ``clear`` or at the ``presum`` register, and never at ``sums`` itself.

Data delay is the arrival at the endpoint less the arrival at the
startpoint's clock pin, so it holds the clock-to-output, or for an input
port the arrival at the port after its external delay. Skew is the capture
clock's latency less the launch clock's, both as timed with the 5% derates.
For a port, the register that the SDC took as the reference of its budget
stands in for the port's clock pin. CRPR is the reconvergence credit of the
check. Paths under ``set_max_delay -ignore_clock_latency`` have no skew.

The router's tool was tried for these sessions and failed the comparison on
two paths, so OpenROAD runs them, as it does in sign-off (see
``tools/README.rst``). Each session reads the design once and takes about 8
minutes on one thread, and two run at a time.

Results
-------

.. Tables from make worst-paths, begin

Figures from the sign-off run in ``build/signoff/record`` (commit 329b3d6).

========================================= ============== ======== ======= ======= =======
Group                                     Check          Slack ps Data ps Skew ps CRPR ps
========================================= ============== ======== ======= ======= =======
Vector-link input                         func SS setup  +80.7    314.5   -38.4   +0.0
par_ready to the output register and FIFO func SS setup  +123.1   308.3   -45.4   +0.0
Parameter-link output                     func SS setup  +180.2   342.6   +9.9    +0.0
Register port and reg_clk                 func SS setup  +667.8   188.3   n/a     n/a
Lane register to register                 func SS setup  +17.6    805.1   -38.4   +22.5
Accumulate loop                           func SS setup  +79.9    723.4   -53.3   +16.8
Solver                                    func SS setup  +26.6    805.2   -27.6   +16.8
Interpolator                              func SS setup  +41.6    779.0   -40.3   +22.8
SRAM read                                 func SS setup  +199.8   584.7   -62.6   +11.1
SRAM write                                func SS setup  +112.7   692.3   -29.1   +11.1
Clock-gate enable                         func SS setup  +284.3   439.6   -91.2   +11.1
Hold in func                              func FF hold   +3.5     50.2    +29.7   +0.0
Setup in shift                            shift SS setup +667.8   188.3   n/a     n/a
Hold in shift                             shift FF hold  +3.5     50.2    +29.7   +0.0
========================================= ============== ======== ======= ======= =======

========================================= ====================================================== ===================================================
Group                                     Startpoint                                             Endpoint
========================================= ====================================================== ===================================================
Vector-link input                         ``vec_valid``                                          ``u_input.count[2]$_SDFF_PP0_/D``
par_ready to the output register and FIFO ``par_ready``                                          ``u_interp.out_q[61]$_DFFE_PP_/D``
Parameter-link output                     ``u_core_reset.stage2$_DFF_P_/QN``                     ``par_valid``
Register port and reg_clk                 ``u_regs.xfer_rdata[2]$_DFFE_PP_/QN``                  ``u_reg_port.reg_rdata[2]$_SDFF_PP0_/D``
Lane register to register                 ``g_lane[1].u_lane.u_product_inputs.q[32]$_DFF_P_/QN`` ``g_lane[1].u_lane.u_weighted.q[96]$_DFF_P_/D``
Accumulate loop                           ``u_accumulator.clear$_SDFF_PP0_/QN``                  ``u_accumulator.sums[951]$_DFF_P_/D``
Solver                                    ``u_solver.g_pipe[1].u_fma.s1_b[23]$_DFF_P_/QN``       ``u_solver.g_pipe[1].u_fma.s2_sum[23]$_DFF_P_/D``
Interpolator                              ``u_interp.s1_m_q[1]$_DFF_P_/QN``                      ``u_interp.s2_product_q[26]$_DFF_P_/D``
SRAM read                                 ``u_param_store.g_bank[0].u_sram.u_macro/rd_out[120]`` ``u_sequencer.g_slot[1].params_q[72]$_DFF_P_/D``
SRAM write                                ``u_sequencer.retire_slot_q[0]$_SDFF_PP0_/QN``         ``u_param_store.g_bank[0].u_sram.u_macro/wd_in[5]``
Clock-gate enable                         ``u_core_reset.stage2$_DFF_P_/QN``                     ``u_sequencer.u_enter_gate.u_icg/ENA``
Hold in func                              ``scan_in[14]``                                        ``u_input.g_entry[0].word_q[0]$_DFF_P_/SI``
Setup in shift                            ``u_regs.xfer_rdata[2]$_DFFE_PP_/QN``                  ``u_reg_port.reg_rdata[2]$_SDFF_PP0_/D``
Hold in shift                             ``scan_in[14]``                                        ``u_input.g_entry[0].word_q[0]$_DFF_P_/SI``
========================================= ====================================================== ===================================================

========================================= ===============================================================================================================
Group                                     What limits it
========================================= ===============================================================================================================
Vector-link input                         The port budget: the input arrives 405 ps after the mean clock, ahead of 314.5 ps of data delay.
par_ready to the output register and FIFO The port budget: the input arrives 360 ps after the mean clock, ahead of 308.3 ps of data delay.
Parameter-link output                     The port budget: the output is due 360 ps before the next mean clock, after 342.6 ps of data delay.
Register port and reg_clk                 The 900 ps max-delay bound of the crossing, without clock latency, after 188.3 ps of data delay.
Lane register to register                 The logic depth: 22 cells, led by 7 FAx1 and 2 MAJx2, with 1 buffer or inverter, in 805.1 ps of data delay.
Accumulate loop                           The logic depth: 22 cells, led by 4 INVx1 and 3 AO32x1, with 8 buffers or inverters, in 723.4 ps of data delay.
Solver                                    The logic depth: 19 cells, led by 9 FAx1 and 2 NOR2x1, with 2 buffers or inverters, in 805.2 ps of data delay.
Interpolator                              The logic depth: 20 cells, led by 4 MAJx2 and 3 FAx1, with 1 buffer or inverter, in 779.0 ps of data delay.
SRAM read                                 The SRAM's clock-to-output of 239.8 ps, in 584.7 ps of data delay.
SRAM write                                A long wire: rebuffer10365/Y drives 24.0 fF in 108.9 ps, in 692.3 ps of data delay.
Clock-gate enable                         The gate's clock pin, 91.2 ps earlier in the tree than the launching clock pin, and its 69.0 ps enable setup.
Hold in func                              A short path of 2 cells and 50.2 ps, against a capture clock 29.7 ps later than the launch clock.
Setup in shift                            The 900 ps max-delay bound of the crossing, without clock latency, after 188.3 ps of data delay.
Hold in shift                             A short path of 2 cells and 50.2 ps, against a capture clock 29.7 ps later than the launch clock.
========================================= ===============================================================================================================

============== ===== ======== =========================================================
Unit           Gates Worst ps Enable pin
============== ===== ======== =========================================================
lane 0         38    +399.5   ``g_lane[0].u_lane.u_products.u_gate.u_icg/ENA``
lane 1         38    +411.7   ``g_lane[1].u_lane.u_products.u_gate.u_icg/ENA``
accumulator    3     +327.8   ``u_accumulator.u_snapshot.u_gate.u_icg/ENA``
solver         71    +383.6   ``u_solver.g_pipe[1].u_fma.u_gate_s3.u_icg/ENA``
interpolator   30    +300.4   ``u_interp.g_entry[1].g_field[0].u_field_gate.u_icg/ENA``
registers      11    +351.4   ``u_regs.u_rdata_gate.u_icg/ENA``
sequencer      11    +284.3   ``u_sequencer.u_enter_gate.u_icg/ENA``
ring and input 9     +310.9   ``u_input.u_rows_gate.u_icg/ENA``
the rest       128   +364.5   ``u_weight_table.g_entry[38].u_work_gate.u_icg/ENA``
============== ===== ======== =========================================================

.. Tables from make worst-paths, end

What limits the paths
---------------------

The three groups that are limited by logic depth end within 10 ps of each
other and of the block's worst slack of +17.6 ps. In the lanes, the worst
path forms the weighted operand from the product inputs
(``u_product_inputs`` to ``u_weighted``): a partial-product selection and
a carry-save tree of full adders, 22 cells in 805 ps. In the solver, the
worst path is the FMA's product tree from ``s1_b`` to ``s2_sum``, and in
the interpolator the 6 by 21 bit product from ``s1_m_q`` to
``s2_product_q``. The skew of -28 to -53 ps on the register paths comes
from the 5% derate on each side of a clock tree of about 265 to 290 ps,
and the reconvergence credit returns 11 to 23 ps of it. In run 6, with a
tree of 335 to 370 ps, the same groups had -38 to -55 ps.

The accumulate loop has 80 ps to spare. Its worst path starts at ``clear``,
which selects zero for all 1,512 bits of the sums and reaches them through
buffers before the 56-bit carry chain.

The port groups are limited by their budgets, as the specification sets
them (405 ps for the vector link, 360 ps for the parameter link). The
register port has only the 900 ps bounds of the crossings between reg_clk
and clk, with 668 ps to spare, and the same path is the worst setup in
shift, because the shift SDC keeps that bound while the scan paths have
10 ns.

The SRAM read path starts with the macro's clock-to-output of 239.8 ps
(its typical view with the 10% derate), so every SRAM figure is an
estimate. The worst SRAM write path drives the write data of a parameter
store bank from the sequencer through a buffered wire.

Every unit has at least 284 ps on its clock-gate enables. A gate's clock pin
sits high in the tree, so its clock arrives earlier than the launching
register's, which costs the enable the skew in the table, and the gate's
own setup time is 69 to 87 ps.

The worst hold path is the same at FF in both modes: ``scan_in[14]`` into
the SI pin of an input-block register through two buffers, against a
capture clock 29.7 ps later than the register that the SDC takes as the
reference of the port's budget. It holds by 3.5 ps. The layout tool read
this path at +9.0 ps, because it picks another reference register for the
port budgets than sign-off does (see ``tools/README.rst``), so its hold
repair left it there. The worst hold between registers is +8.1 ps.

Checks of the script
--------------------

The checks were seen to fail on the recorded run of run 6. The slack
comparison failed with the libraries of the wrong corner. With ``--groups lanes,sram_read --liberty-from FF``, the func SS
session read the FF libraries, and the script exited with 1::

    FAIL lanes: slack 397.30 ps here against 19.68 ps at sign-off
    FAIL sram_read: slack 413.70 ps here against 223.45 ps at sign-off

The check for an empty group was seen to fail on a copy of the run folder
whose functional SS table had lost the rows that start at a ``vec_*``
port::

    FAIL group vector has no path in func SS

The derate comparison was seen to fail on a copy of the run folder whose
effective SDC of func FF had a late derate of 1.06::

    FAIL func FF: derates differ from sign-off's: set_timing_derate -late
    1.050000 here against set_timing_derate -late 1.060000

The three corners' parasitics of this run are the same file byte for byte
(one RC corner), so reading another corner's parasitics would not show the
comparison failing, and the libraries stand in for that test.

What was not checked
--------------------

- Only the one worst path of each group is timed. Other startpoints into
  the same endpoint are not in sign-off's table.
- The TT corner and the setup at FF are not read.
- The sentence on what limits a path comes from simple rules on the report
  (a port budget, a max-delay bound, the SRAM's clock-to-output, a heavy
  load, the gate's early clock or the count of cells). It is a guide for
  your reading of the excerpts, not an analysis.
- Figures that touch an SRAM rest on its typical view.

Regenerating the tables
-----------------------

``make worst-paths SIGNOFF_OUT=FOLDER`` runs the script on a sign-off run
folder (by default ``build/signoff/mfit``), rewrites the tables between the
two markers in this file and writes the excerpts of the path reports to
``build/paths/worst_paths.txt``. Only the text outside the markers is
written by hand, so you should review it when the figures change.
