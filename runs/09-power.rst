Run 9: power windows, breakdown and operand isolation
=====================================================

This run measured the power of the three workload windows on the final
netlist, found and removed the unknown (X) time of the gate-level activity,
broke each window down by unit, and showed on the same netlist that the
lanes' product arrays stay still over unusable and zero-weight tiles.

Every figure below comes from ``build/mfit/final/mfit.v`` of the layout
built from commit 22e4b27 (sha256 e2ceb350802e, written 2026-12-24 21:45
UTC). The activity comes from the simulator without cell delays, and the
power from the kit's TT libraries (0.7 V, 25 C) with parasitics extracted
from the final DEF with the kit's rules.

Power figures
-------------

Standard-cell power is measured. The SRAMs are an estimate from their
typical-only abstracts, which charge 1.345 pJ on each edge of a macro's clock
whether the macro is enabled or not, plus 129 uW of leakage. The macro clocks
run ungated, so the estimate is nearly the same in every window and stays
out of the ratios.

========= ======================= ============ ============ ============ =========
Window    Span (ns)               Cells, mW    SRAMs, mW    Sum, mW      Cells /
                                  (measured)   (estimate)   (estimate)   full
========= ======================= ============ ============ ============ =========
full      3,251.7 to 36,657.5     39.898       31.240       71.139       100%
idle      36,701.7 to 54,701.6    3.167        31.178       34.345       7.94%
preview   54,701.6 to 65,865.2    10.653       31.201       41.854       26.70%
========= ======================= ============ ============ ============ =========

Both ratios meet their limits of 15% and 45%, and 96.7% of the flops are
behind clock gates (at least 90% is required). The summary of the run reads:

.. code-block:: text

   full: 0.0000% of net time unknown (X), within the allowed 0%
   idle: 0.0000% of net time unknown (X), within the allowed 0%
   preview: 0.0000% of net time unknown (X), within the allowed 0%
   idle/full 7.94% is within 15%
   preview/full 26.70% is within 45%
   PASS power ratios and unknown time within the limits

Unknown time in the activity
----------------------------

The earlier runs started the gate-level simulation in four states with every
flop at X, and counted X time as no activity. On this netlist that left
2.23% of the net time of the full window unknown, 0.46% of the idle window
and 0.04% of the preview window. It had three sources:

- Flops without reset hold X until their first load. These are the datapath
  registers: the lanes' operand and product registers, the accumulator's
  presums, sums and snapshot, the solver's register banks
  (``u_solver.g_context[].u_context.g_bank[].word``, 1,920 bits) and FMA
  pipelines, and the interpolator's entries. They cleared 534 cycles into the
  full window in the lanes and the accumulator (the first pass), after a
  median of 808 cycles in the solver and up to 6,213 in the interpolator.
- The testbench's SRAM models start with X in every word and in the read
  register. Bank 1 of the parameter store is first read in the preview
  frame, so its 128 read-data nets and the sequencer logic behind them stayed
  X through the full and idle windows, which is all of the idle window's
  unknown time, and for 2.4 us into the preview window.
- The testbench's inputs are driven from time zero and added none.

Of the unknown net time in the full window, 15.6% was on flop outputs, 6.4%
on SRAM read data and the rest on logic behind them. The fix is in the
simulation set-up, with the RTL and the netlist unchanged, and starts the
block as silicon does. The simulator hook starts every flop and latch of the
cell models from a fixed random state (seed 1), and a module written from
the netlist's SRAM instances fills each macro and its read register with
random words at time zero. The testbench still passes with exact beat
comparison. A run over the first 1.5 us of the full window showed each part
on its own:

====================================== ==========================
Start of the simulation                Net time unknown
====================================== ==========================
Flops at X, SRAMs filled               35.1%
Flops random, SRAMs at X               1.30%
Flops random, SRAMs filled             0
====================================== ==========================

The unknown time had hidden little power, because the nets that stayed X
longest are the ones that hardly change:

========= ================ ========== ================ ============
Window    Unknown before   After      Cells before     After
========= ================ ========== ================ ============
full      2.23%            0          39.858 mW        39.898 mW
idle      0.46%            0          3.167 mW         3.167 mW
preview   0.04%            0          10.653 mW        10.653 mW
========= ================ ========== ================ ============

The ratios moved from 7.95% to 7.94% and from 26.73% to 26.70%. The power
script now fails when a window's unknown share is above
``UNKNOWN_LIMIT_PCT``, which is 0 unless you set it. Run with ``--report-only``
on the activity of the old set-up, it fails:

.. code-block:: text

   full: 2.2261% of net time unknown (X), above the allowed 0%, most in g_lane 0.762%,
         top level 0.366%, u_sequencer 0.341%
   idle: 0.4634% of net time unknown (X), above the allowed 0%, most in u_sequencer 0.338%,
         top level 0.125%
   FAIL power ratios or unknown time above the limits

Breakdown by unit
-----------------

Each cell counts in the unit that its name gives. A repair or port buffer
without a unit name counts in the unit of the nearest named cell that it
drives. The clock trees of clk and reg_clk are walked from their ports: the
buffers before a clock gate (with the SRAM clocks and the branches to
ungated flops) are ahead of the gates, and the buffers after one are behind
them. The clock pin power of a flop stays with the flop's unit. Leakage is
one row.

=============================== ============= ============= =============
Unit                            Full, mW      Idle, mW      Preview, mW
=============================== ============= ============= =============
input and ring logic            0.400         0.157         0.370
lanes                           20.286        0.144         3.990
accumulator                     8.423         0.012         1.626
solver                          1.817         0.318         0.691
interpolator                    0.133         0.064         0.130
sequencer                       0.131         0.045         0.066
weight table                    0.111         0.107         0.108
parameter store logic           0.009         0.008         0.009
registers and register port     0.057         0.052         0.054
clock tree ahead of the gates   1.821         1.821         1.821
clock gates (339)               0.244         0.131         0.170
clock tree behind the gates     6.324         0.116         1.462
leakage of every cell           0.142         0.192         0.156
standard cells                  39.898        3.167         10.653
of which ungated flops          0.804         0.778         0.780
=============================== ============= ============= =============

=============================== ======== ======== =======
Flops behind clock gates        Flops    Gated    Share
=============================== ======== ======== =======
input and ring logic            348      328      94.3%
lanes                           5,317    5,212    98.0%
accumulator                     4,179    4,171    99.8%
solver                          3,457    3,235    93.6%
interpolator                    1,203    1,156    96.1%
parameter store logic           6        0        0%
sequencer                       397      364      91.7%
weight table                    1,743    1,664    95.5%
registers and register port     354      308      87.0%
every flop                      17,004   16,438   96.7%
=============================== ======== ======== =======

In the idle window the gated logic is nearly still, and what remains is the
clock that runs every cycle. The tree ahead of the gates takes 1.82 mW
(57%), the same in every window, because it feeds the 339 gates, the 566
ungated flops and the ten SRAM clocks. The buffers that feed only SRAMs take
0.20 mW of it. The clock pins of the ungated flops take 0.78 mW (25%), of
which the solver's 222 sequencing flops (pending and write flags, program
counters and read addresses of both contexts) take 0.32 mW. The gates' own
clock pins take 0.13 mW and leakage 0.19 mW. Note that leakage is higher in
the idle window than under load, because it depends on the state the
registers hold.

Operand isolation
-----------------

A lane's product arrays are the four gated stages from the product inputs to
the product register (``u_product_inputs``, ``u_weighted``, ``u_moments``
and ``u_products``). Their clock gates open only for a tile that is usable
and weighted above zero, so the multipliers between them see no new operand
for any other tile. The check runs a case written from the reference model
on the final netlist: a 64 x 6 frame of usable tiles as a reference, a frame
whose every tile is weighted to zero against the prior (a weight table of
zeros), and a frame in which no tile is usable (valid flag clear, and every
eighth tile valid but not positive semi-definite). Each frame is one
activity window, bounded by the case's phase markers after the block has
gone quiet. The check counts toggles on the product flops' outputs, on all
logic in the lane behind them, and on the gated clocks of the four stages.
It fails on any toggle or unknown time in the two isolation windows, and
when the nets never toggle in the reference window.

==== ================== ====== =========== ====== ========
Lane Nets               Count  Reference   Zero   Invalid
==== ================== ====== =========== ====== ========
0    product registers  1,237  257,912     0      0
0    multiplier logic   11,089 2,555,501   0      0
0    gated clocks       67     137,216     0      0
1    product registers  1,237  274,234     0      0
1    multiplier logic   11,012 2,798,577   0      0
1    gated clocks       70     143,360     0      0
==== ================== ====== =========== ====== ========

To see it fail, the run was repeated with the enable of lane 0's first
product gate forced high by a module added to the testbench
(``ISOLATION_FORCE_LANE=0``). The testbench still passed, and the check
failed:

.. code-block:: text

   0     product registers    1237      257894       41703           0
   0     multiplier logic    11089     2555821     1723739           0
   0     gated clocks           67      847885      388600      371515
   FAIL lane 0 product registers: 41703 toggles in the zero window
   FAIL lane 0 multiplier logic: 1723739 toggles in the zero window
   FAIL lane 0 gated clocks: 388600 toggles in the zero window
   FAIL lane 0 gated clocks: 371515 toggles in the invalid window

Over unusable tiles the operand stages ahead of the products do not load
either, so the forced stage reloads the same values and only its clock
toggles.

Closing layout
--------------

The same scripts ran again on the closing layout of run 7 (commit 329b3d6,
netlist sha256 ca76744e5a55), with its SLVT clock tree and the moved M5
straps, through ``make power-windows`` and ``make isolation``:

========= ============ ============ ============ =========
Window    Cells, mW    SRAMs, mW    Sum, mW      Cells /
          (measured)   (estimate)   (estimate)   full
========= ============ ============ ============ =========
full      40.652       31.240       71.893       100%
idle      3.358        31.178       34.536       8.26%
preview   10.986       31.201       42.187       27.03%
========= ============ ============ ============ =========

No window has unknown time. Against the layout above the full window gained
0.75 mW, most of it in the tree behind the gates (6.92 against 6.32 mW),
and the idle window 0.19 mW, of which 0.10 mW is the tree ahead of the
gates (1.92 against 1.82 mW) and 0.09 mW leakage, which the SLVT clock
buffers raise. The ratios rose from 7.94% to 8.26% and from 26.70% to
27.03%. The gated share is unchanged at 96.7%.

=============================== ============= ============= =============
Unit                            Full, mW      Idle, mW      Preview, mW
=============================== ============= ============= =============
input and ring logic            0.390         0.157         0.363
lanes                           20.287        0.144         3.981
accumulator                     8.394         0.012         1.619
solver                          1.806         0.314         0.685
interpolator                    0.132         0.064         0.130
sequencer                       0.132         0.045         0.067
weight table                    0.111         0.106         0.108
parameter store logic           0.009         0.008         0.009
registers and register port     0.058         0.052         0.054
clock tree ahead of the gates   1.918         1.918         1.918
clock gates                     0.283         0.131         0.181
clock tree behind the gates     6.916         0.121         1.632
leakage of every cell           0.216         0.285         0.239
standard cells                  40.652        3.358         10.986
of which ungated flops          0.798         0.773         0.775
=============================== ============= ============= =============

The isolation check passed with no toggle in either isolation window:

.. code-block:: text

   lane  nets                count   reference        zero     invalid
   0     product registers    1237      257920           0           0
   0     multiplier logic    11141     2571667           0           0
   0     gated clocks           55      112640           0           0
   1     product registers    1237      274230           0           0
   1     multiplier logic    11010     2801787           0           0
   1     gated clocks           51      104448           0           0
   PASS no product net of any lane toggles over the zero-weight and unusable tiles

Running it again
----------------

``make power-windows`` measures the windows and writes the breakdown, and
``make isolation`` runs the isolation check. Both take the layout from
``BUILD_DIR`` (``build/mfit`` by default) and write into its ``power``
folder, or into ``POWER_DIR`` and ``ISOLATION_DIR`` where you set them.
``make power-breakdown`` redoes the breakdown alone. The times of this run,
with three simulations or power jobs at a time on a busy machine, were:

========================== ========== ==========================================
Step                       Time       Parts
========================== ========== ==========================================
power windows              20.5 min   simulations 6.4 to 9.4 min, extraction
                                      2.4 min, power 10.3 to 11.3 min a window
breakdown                  10 s
isolation                  1.8 min    case and a whole run 0.1 min, then three
                                      window simulations side by side
========================== ========== ==========================================

What was not checked
--------------------

- The scripts were run directly with the commands of the make targets and
  the output folders above, not through make, because the layout in
  ``build/mfit`` was not to be rebuilt.
- Glitch power is left out, because the activity has no cell delays.
- The SRAM figures ignore the enables and rest on the typical abstract.
- One random start (seed 1) was run. The start changes only the first load of
  each register, which moved the full window by 0.04 mW.
- The isolation check covers the four product stages. The weight stages
  ahead of them must run for a valid tile to find its weight of zero, and
  are not counted.
- The preview power job of the earlier set-up stopped with an error after
  writing its figures, because the power script gained its per-cell report
  while the job ran. The figures of the "before" columns are those it wrote.
