Run 1: first synthesis and the lane count
=========================================

The first synthesis of the full RTL at ``LANES = 2`` gave 89,158 cells and
16,798 registers, 21,289 um2 with the ten SRAMs. The synthesis of the
committed RTL at commit 35fb419 (run 4, ``make synth`` in a clean checkout)
gave the unit counts below.

==================== ======= ===========
Unit                 Cells   Plan
==================== ======= ===========
u_input              854     2,000
u_ring               321     3,000
u_sequencer          1,547   1,500
g_lane[0].u_lane     19,449  14,000
g_lane[1].u_lane     19,465  14,000
u_weight_table       2,873   4,500
u_accumulator        17,090  9,000
u_solver             18,919  17,000
u_param_store        199     1,500
u_interp             3,362   3,500
u_regs               1,960   3,000
u_reg_port           135     (with regs)
top                  642     1,000
total                86,816  74,000
==================== ======= ===========

The lanes and the accumulator are larger than planned because every
flip-flop is mapped with an inverter under the same-polarity rule and
the accumulator keeps the pre-add, sum and snapshot registers of 27 sums.

``LANES`` was then chosen to come nearest 80,000 cells. One lane removes a
lane (19,500), about 5,500 cells of the accumulator's pre-add and 700 of
table read ports, about 61,000 in all. Three lanes add a lane, a third
solver context (about 4,200) and the wider pre-add, about 115,000. Two lanes
at 86,816 are nearest, so ``LANES`` stays 2. The planned size is corrected
to about 87,000 cells at two lanes. The one-lane and three-lane figures are
estimates from the unit syntheses, not full runs.

Slack at synthesis was -191 ps (run 1) and -281 ps (run 4) under ideal
clocks with wires by fan-out and no buffering. The worst paths ran from the
lanes' product registers into the accumulator's pre-add through unbuffered
nets of high fan-out, which placement repairs (runs 3 and 4).

Threshold flavours at run 4: LVT 20.7%, RVT 63.6%, SLVT 15.7% of cells.
