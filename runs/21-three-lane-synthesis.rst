Run 21: the three-lane derivative, first synthesis and placement
================================================================

This run took the mainline RTL at LANES = 3 (``MFIT_LANES`` from
``designs/mfit_3lane.json``) through synthesis and placement at 900 ps
(``make CONFIG=mfit_3lane place``, commit adef7d9). It decided the
derivative's outline and showed that no RTL change is needed for three
lanes, so the mainline RTL is the derivative's RTL freeze.

Before the layout, the locked testbench ran on the RTL at three lanes
(``signoff run signoff/mfit_3lane.toml --only lock,design,bench,coverage,mutants``):
every check passed, with bench_lanes = 3, a row in 1,112.6 cycles
(3,337.8 against the limit of 3,600) and a solve latency of 344 cycles on
the workload. Mutants left four survivors (20, 25, 26 and 27). Survivor 20,
``g_lane[2].u_lane.u_scaled.q[26]`` stuck at 0, is new at three lanes, and
the lane table bench now reaches it (commit 93b7a15).

Synthesis
---------

Synthesis took 26 s and gave 118,024 cells against the estimate of about
115,000 in run 1:

=============== ============ ============== ===========
Unit            Three lanes  Grade (800 ps) Difference
=============== ============ ============== ===========
u_input         839          849            -10
u_ring          333          330            +3
u_sequencer     2,000        1,536          +464
g_lane[0]       19,473       19,689         -216
g_lane[1]       19,420       19,440         -20
g_lane[2]       19,308       none           +19,308
u_weight_table  2,873        2,885          -12
u_accumulator   21,908       17,047         +4,861
u_solver        25,204       20,031         +5,173
u_param_store   192          194            -2
u_interp        3,326        3,347          -21
u_regs          1,975        1,969          +6
u_reg_port      134          135            -1
top             1,039        648            +391
total           118,024      88,100         +29,924
=============== ============ ============== ===========

The synthesizer's own slack is -194.4 ps, on nets of fan-out 67 to 144 from
the lanes' ``use_products`` registers into the accumulator's pre-add:

.. code-block:: text

   wns -194.4050
   Endpoint u_accumulator/u_presum/q[1153]$_DFF_P_/D, slack -194.4050

Outline and placement
---------------------

The floorplan stage swaps the flops to scan flops and sizes the core for
63%:

.. code-block:: text

   standard cells 18787.1 um2, macros 8426.9 um2
   core for 63%: 43196.8 um2, die 265.706 x 166.066 um at 1.6:1
   core 263.520 x 164.160 um, die 265.680 x 166.320 um (1.597:1), utilization 62.91%

The place stage times every group at SS with the scan flip-flops, the clock
gates, the derates and the setup uncertainty, with ideal clocks. After its
repair every group is met, the worst at +8.2 ps (input stage), so the
placed timing is within 1% of 900 ps and no path called for an RTL change.
The specification's section on the derivative has the table of every group.
Placement took 62 s and gave 125,599 cells, 28.0% LVT, 60.9% RVT and
11.1% SLVT.

Commit c21ab7a froze this outline in ``flow/mfit_3lane.mk`` and bounds it in
the sign-off configuration by a goal of at most 44,188 um2 on
``die_area_um2``.
