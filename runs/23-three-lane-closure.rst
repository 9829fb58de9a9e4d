Run 23: the three-lane derivative, closure and sign-off
=======================================================

This run signed off the derivative's final layout, with the pin-face bands
and the SRAM clock lead of run 22, in its frozen outline, ran every project
check on it and committed its views. The layout was built by ``make
CONFIG=mfit_3lane views`` from commit c21ab7a's layout inputs, which the
later commits of this run do not change.

Layout
------

========================= =========== =========== =========== ========
Stage (layout tool)       Setup SS ps Hold FF ps  SLVT share  Cells
========================= =========== =========== =========== ========
Place                     +18.0       n/a         10.1%       124,364
Clock tree, after repair  +15.3       +10.0       11.1%       130,854
Route                     +12.1       +8.7        11.0%       133,369
ECO and final             +12.1       +8.7        11.0%       133,371
========================= =========== =========== =========== ========

Global routing had no overflow, detailed routing no violation, and the ECO
stage changed 2 cells. Utilization goes from 62.91% at the floorplan to
66.50% (cells and macros). The clock report of the final layout:

.. code-block:: text

   clock    corner pins       count late_min late_mean late_max late_skew  skew_ocv
   clk      slow   register   21008    284.4    299.3    323.7      39.3      80.5
   clk      slow   sram          10    272.6    288.7    296.9      24.3      61.9
   clk      fast   register   21008    184.6    195.0    212.5      27.8      53.4
   clk      fast   sram          10    185.0    193.1    203.5      18.4      44.3

Sign-off
--------

The whole sign-off with ``--record`` (``signoff run signoff/mfit_3lane.toml
-j 4 --record``, 76 minutes, on the working tree of commit 68eddfa) passed
every check and wrote the derivative's 23 figures into
``runs/signoff.csv``:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 3 s
   PASS  slack        36 of 36 items passed, 2415 s
   PASS  ir           2 of 2 items passed, 3752 s
   PASS  drc          3 of 3 items passed, 4400 s
   PASS  mutants      2 of 2 items passed, 4569 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mfit_3lane: 29 passed; not applicable: frozen, antenna,
   levels, faults, record

============================ =========== ===========
Mode, corner                 Setup ps    Hold ps
============================ =========== ===========
func SS                      +20.9       +22.9
func FF                      +230.6      +7.8
func TT                      +186.2      +14.8
shift SS                     +616.8      +22.9
shift FF                     +770.7      +7.8
============================ =========== ===========

The static drop is 1.10% (7.68 mV) on VDD and 1.04% (7.30 mV) on VSS, at
``clkbuf_leaf_3_clk`` between the ring banks, with the 192 and 200 feed
points of the configuration. Sign-off's power over its workload at TT is
58.53 mW, 28.79 mW of it the SRAMs' (the abstracts' figure and the limits'
fixed 23.0 mW). The bench at three lanes gives a row in 1,112.6 cycles
(3,337.8 lane cycles against 3,600) and a solve latency of 344 cycles on
the workload, and the die is 44,187.9 um2 against the goal of 44,188. The
deck ran on 92 of the die's 459 windows with 57,538 markers in 12 stock
rules and none in a judged rule.

Project checks
--------------

``make CONFIG=mfit_3lane project-checks`` passed every check: the
floorplan check, the layout check, equivalence of the final netlist (80 s),
the four-state run, 60 of 60 runs from random starts, the views, the scan
shift through all 16 chains with every SRAM clocked on each shift edge,
10.98% SLVT, utilization, 96.44% of the flops behind clock gates, the power
windows, isolation on all three lanes and the clock report.

========= ============== ============== ==============
Window    Cells          SRAMs          Sum
          (measured)     (estimate)     (estimate)
========= ============== ============== ==============
full      59.13 mW       10.62 mW       69.74 mW
idle      4.01 mW        1.29 mW        5.29 mW
preview   14.54 mW       3.81 mW        18.35 mW
========= ============== ============== ==============

The cells' idle and preview ratios are 6.77% and 24.59%, and the whole
block's 7.59% and 26.31% (estimates). The lanes draw 51.6% of the cells'
full-load power and the accumulator 17.3%. Leakage of the cells is
0.273 mW at TT and 1.952 mW at SS, of which SLVT cells draw 0.229 and
1.481 mW. Isolation counted no toggle on any of the three lanes' product
nets over zero-weight and unusable tiles (lane 2: 1,237 product registers
and 11,022 multiplier nets).

``make CONFIG=mfit_3lane scan-enable`` gives the settle time of scan_en:

.. code-block:: text

   load                   clock      pins  arrival    slack   settle  endpoint
   scan flip-flop SE      clk       21004   1612.1   -573.9   1473.9  u_solver.g_context[2].u_context.g_bank[3].word[28]$_DFF_P_
   scan flip-flop SE      reg_clk      82    766.4   4256.3    743.7  u_reg_port.reg_rdata[8]$_SDFF_PP0_
   clock-gate SE          clk         424   1492.3   -476.2   1376.2  u_param_store.g_bank[0].u_sram_gate.u_icg
   clock-gate SE          reg_clk       2    357.1   4588.2    411.8  u_reg_port.u_rdata_gate.u_icg

The grade's layout at the head needs 1,029.3 ps before a clk edge and
652.7 ps before a reg_clk edge. scan_en is buffered for slew and not for
delay, because no mode times it, so it must change only while the clocks
are stopped, as the integration notes say.

IR with another alignment of the top grid
-----------------------------------------

The feed points assume the ISP's M8 straps at y = 10 + 20 k um (VDD) and
20 + 20 k um (VSS) from the macro's lower edge. With the rows moved up by
10 um (``scripts/power_sources.py --shift 10``, ``signoff run ... --only
ir``), sign-off read 1.015% on VDD and 1.123% on VSS.


The grade at the head
---------------------

The configuration files, the design record's defines and the stage changes
of the derivative must leave the grade as released. A clean clone of
commit adef7d9 built the grade with ``make CONFIG=mfit_1g25 views``: the
GDS (85033d68…), the netlist (1fa8eff4…) and the SPEF (e515a638…) equal
release 1.3's digests, and every text view equals ``views/1.3/`` byte for
byte. After the pin-face bands and the SRAM clock lead, which the grade
leaves off, the working tree of commit c21ab7a rebuilt the grade's stages
from synthesis to the final layout, with the final DEF and netlist equal to
that clone's. The release runs build the grade again from the release
commit.

.. Tables from make worst-paths, begin

Figures from the sign-off run in ``build/signoff/3l_record`` (the record run of this run, on
the working tree of commit 68eddfa), timed again by ``make worst-paths``, every slack within
1 ps of sign-off's.

========================================= ============== ======== ======= ======= =======
Group                                     Check          Slack ps Data ps Skew ps CRPR ps
========================================= ============== ======== ======= ======= =======
Vector-link input                         func SS setup  +80.6    345.7   -24.6   +0.0
par_ready to the output register and FIFO func SS setup  +105.1   329.8   -40.3   +0.0
Parameter-link output                     func SS setup  +193.2   327.5   +7.7    +0.0
Register port and reg_clk                 func SS setup  +616.8   224.1   n/a     n/a
Lane register to register                 func SS setup  +20.9    811.7   -40.2   +18.7
Accumulate loop                           func SS setup  +70.1    742.1   -48.4   +20.1
Solver                                    func SS setup  +28.5    804.3   -33.1   +13.2
Interpolator                              func SS setup  +30.5    787.6   -48.5   +27.1
SRAM read                                 func SS setup  +165.5   656.8   -27.2   +13.2
SRAM write                                func SS setup  +110.0   680.7   -51.1   +18.7
Clock-gate enable                         func SS setup  +106.4   555.7   -133.0  +13.2
SRAM clock-gate enable                    func SS setup  +169.1   593.2   -95.3   +32.2
Hold into the SRAMs                       func FF hold   +15.3    96.7    +34.1   -12.7
Hold at the SRAM clock gates              func FF hold   +113.6   106.8   +6.7    -12.7
Hold in func                              func FF hold   +7.8     37.8    +26.2   -13.4
Setup in shift                            shift SS setup +616.8   224.1   n/a     n/a
Hold in shift                             shift FF hold  +7.8     37.8    +26.2   -13.4
========================================= ============== ======== ======= ======= =======

========================================= ====================================================== =====================================================
Group                                     Startpoint                                             Endpoint
========================================= ====================================================== =====================================================
Vector-link input                         ``vec_data[36]``                                       ``u_input.pushed_word[36]$_DFF_P_/D``
par_ready to the output register and FIFO ``par_ready``                                          ``u_interp.out_q[92]$_DFFE_PP_/D``
Parameter-link output                     ``u_core_reset.stage2$_DFF_P_/QN``                     ``par_valid``
Register port and reg_clk                 ``u_reg_port.xfer_write$_DFF_P_/QN``                   ``u_regs.cmd_write_q$_DFF_P_/D``
Lane register to register                 ``g_lane[2].u_lane.u_entries.q[21]$_DFF_P_/QN``        ``g_lane[2].u_lane.use_products[11]$_SDFF_PP0_/D``
Accumulate loop                           ``u_accumulator.u_presum.q[98]$_DFF_P_/QN``            ``u_accumulator.sums[1343]$_DFF_P_/D``
Solver                                    ``u_solver.g_pipe[1].u_fma.s3_mag[67]$_DFF_P_/QN``     ``u_solver.g_pipe[1].u_fma.s4_exp_next[7]$_DFF_P_/D``
Interpolator                              ``u_interp.s1_m_q[2]$_DFF_P_/QN``                      ``u_interp.s2_product_q[25]$_DFF_P_/D``
SRAM read                                 ``u_param_store.g_bank[1].u_sram.u_macro/rd_out[120]`` ``u_sequencer.g_slot[1].params_q[15]$_DFF_P_/D``
SRAM write                                ``u_input.read_pointer[0]$_SDFF_PP0_/QN``              ``u_ring.g_bank[4].u_sram.u_macro/wd_in[5]``
Clock-gate enable                         ``u_param_store.ir_rvalid$_SDFF_PP0_/QN``              ``u_interp.u_window_gate.u_icg/ENA``
SRAM clock-gate enable                    ``u_input.pushed_q$_SDFF_PP0_/QN``                     ``u_ring.g_bank[0].u_sram_gate.u_icg/ENA``
Hold into the SRAMs                       ``u_input.col_q[2]$_SDFFE_PP0P_/QN``                   ``u_ring.g_bank[1].u_sram.u_macro/we_in``
Hold at the SRAM clock gates              ``u_input.col_q[1]$_SDFFE_PP0P_/QN``                   ``u_ring.g_bank[4].u_sram_gate.u_icg/ENA``
Hold in func                              ``g_lane[1].u_lane.u_products.q[537]$_DFF_P_/QN``      ``g_lane[0].u_lane.u_products.q[536]$_DFF_P_/SI``
Setup in shift                            ``u_reg_port.xfer_write$_DFF_P_/QN``                   ``u_regs.cmd_write_q$_DFF_P_/D``
Hold in shift                             ``g_lane[1].u_lane.u_products.q[537]$_DFF_P_/QN``      ``g_lane[0].u_lane.u_products.q[536]$_DFF_P_/SI``
========================================= ====================================================== =====================================================

========================================= ===========================================================================================================================================
Group                                     What limits it
========================================= ===========================================================================================================================================
Vector-link input                         The port budget: the input arrives 405 ps after the mean clock, ahead of 345.7 ps of data delay.
par_ready to the output register and FIFO The port budget: the input arrives 360 ps after the mean clock, ahead of 329.8 ps of data delay.
Parameter-link output                     The port budget: the output is due 360 ps before the next mean clock, after 327.5 ps of data delay.
Register port and reg_clk                 The 900 ps max-delay bound of the crossing, without clock latency, after 224.1 ps of data delay.
Lane register to register                 The logic depth: 26 cells, led by 6 FAx1 and 5 INVx1, with 5 buffers or inverters, in 811.7 ps of data delay.
Accumulate loop                           The logic depth: 17 cells, led by 5 FAx1 and 2 AO32x1, with 2 buffers or inverters, in 742.1 ps of data delay.
Solver                                    The logic depth: 20 cells, led by 6 FAx1 and 4 AND2x2, with 5 buffers or inverters, in 804.3 ps of data delay.
Interpolator                              The logic depth: 20 cells, led by 3 FAx1 and 3 MAJx2, with 2 buffers or inverters, in 787.6 ps of data delay.
SRAM read                                 The SRAM's clock-to-output of 239.8 ps, in 656.8 ps of data delay.
SRAM write                                The logic depth: 9 cells, led by 2 OR2x2 and 1 BUFx2, with 5 buffers or inverters, in 680.7 ps of data delay.
Clock-gate enable                         The gate's clock pin, 133.0 ps earlier in the tree than the launching clock pin, and its 91.1 ps enable setup.
SRAM clock-gate enable                    The gate's clock pin, 95.3 ps earlier in the tree than the launching clock pin, and its 47.5 ps enable setup.
Hold into the SRAMs                       A short path of 2 cells and 96.7 ps, against a capture clock 34.1 ps later than the launch clock.
Hold at the SRAM clock gates              A short path of 3 cells and 106.8 ps, against a capture clock 6.7 ps later than the launch clock.
Hold in func                              A direct connection from the launching flop, 37.8 ps with its clock-to-output, against a capture clock 26.2 ps later than the launch clock.
Setup in shift                            The 900 ps max-delay bound of the crossing, without clock latency, after 224.1 ps of data delay.
Hold in shift                             A direct connection from the launching flop, 37.8 ps with its clock-to-output, against a capture clock 26.2 ps later than the launch clock.
========================================= ===========================================================================================================================================

============== ===== ======== ===================================================
Unit           Gates Worst ps Enable pin
============== ===== ======== ===================================================
lane 0         38    +427.2   ``g_lane[0].u_lane.u_products.u_gate.u_icg/ENA``
lane 1         38    +455.8   ``g_lane[1].u_lane.u_operands_11.u_gate.u_icg/ENA``
lane 2         38    +420.8   ``g_lane[2].u_lane.u_products.u_gate.u_icg/ENA``
accumulator    3     +397.3   ``u_accumulator.u_sums_gate.u_icg/ENA``
solver         107   +412.3   ``u_solver.g_pipe[0].u_fma.u_gate_s2.u_icg/ENA``
interpolator   30    +106.4   ``u_interp.u_window_gate.u_icg/ENA``
registers      11    +323.5   ``u_regs.u_stg_gate.u_icg/ENA``
sequencer      14    +216.8   ``u_sequencer.g_slot[2].u_set_gate.u_icg/ENA``
ring and input 17    +169.1   ``u_ring.g_bank[0].u_sram_gate.u_icg/ENA``
the rest       130   +216.7   ``u_param_store.g_bank[1].u_sram_gate.u_icg/ENA``
============== ===== ======== ===================================================

.. Tables from make worst-paths, end
