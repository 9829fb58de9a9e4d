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
