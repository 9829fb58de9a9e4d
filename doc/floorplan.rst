MFIT floorplan
==============

MFIT is laid out as one flat block whose floorplan follows the data. Tiles
arrive on the vector pins at the west end of the north edge and are written
into the tile ring, which sits in the north-west corner right under those
pins. The lanes, the accumulator and the solver take the middle and the east
of the block. The parameter store sits in the south-east corner, and the
parameter link leaves from the east end of the north edge. The register port,
the clocks, the resets and the scan ports enter on the west edge below the
tile ring. Both speed grades have this floorplan.

The floorplan stage (``flow/floorplan.tcl``) builds the outline, places the
macros and pins, swaps in the scan flip-flops, and adds taps and the power
grid. The placement stage (``flow/place.tcl``) places the cells, stitches the
scan chains and repairs timing. You run them with ``make floorplan`` and
``make place``, and check the result with ``make check-floorplan``. The
figures below come from the netlist that the RTL freeze fixed (run 6 in
``runs/``).

Outline
-------

The core is sized so that the standard cells and the macros fill 63% of it
once the flip-flops have been swapped to their scan twins, and the die, which adds a margin of 1.08 um on each side, is 1.6
times as wide as tall. With the cell area A and the margin m, the die height
H solves (1.6 H - 2m)(H - 2m) = A / 0.63. The core width is then rounded to
0.432 um, a common multiple of the site width and of the M3 and M5 pitches,
and the core height to 0.54 um, two rows.

=============================== ==========================
Figure                          Value
=============================== ==========================
Synthesized cells               86,479
Standard-cell area, scan flops  14,113.8 um2
Macro area (10 SRAMs)           8,426.9 um2
Core for 63%                    35,778.9 um2
Core, rounded                   239.760 x 149.040 um
Die                             241.920 x 151.200 um
Aspect ratio of the die         1.600
Starting utilization            63.08%
=============================== ==========================

The outline is frozen in the configuration's settings file,
``flow/mfit_1g25.mk`` (``CORE_WIDTH`` and ``CORE_HEIGHT``). An earlier outline of 234.144 x 145.260 um was sized from
the synthesized flip-flops, which are smaller than their scan twins, and
gave 66.3% after the swap, so the stage now swaps the flops before it sizes
the core. The floorplan stage still prints the size that the current
netlist would give, so you can see how far the design has moved from 63%.
A value of ``CORE_WIDTH`` and ``CORE_HEIGHT`` in the environment takes
precedence over the file.

Macros
------

Every macro keeps a halo of 2 um in which no rows are made, stands in R0 or
MY, and has its lower edge on the 0.048 um M4 grid, so that its M4 pins meet
the routing tracks. The stage finds the macros by their master, never by
instance name, and places them in name order.

The eight tile-ring banks form two rows of two facing pairs. In each pair the
west bank is mirrored (MY) so that its pins face east, and the east bank
stands in R0 with its pins facing west, so that both pin edges open onto one
10 um channel for the bank logic. Banks that stand back to back, and the two
rows, are spaced by their halos alone. A band of 10 um between the north edge
of the core and the first row, halo included, holds the input stage under the
vector pins. The westmost banks are flush with the core edge, so that no
sliver of rows is left between a bank and the edge.

The two parameter-store banks stand in R0 with their pins facing west. They
are flush with the south edge, the eastern one also with the east edge, and an
18 um channel between them leaves rows of 14 um for the logic in front of the
eastern bank.

================================== ====== ====================
Macro                              Orient Lower left (um)
================================== ====== ====================
``u_ring`` bank 0                  MY     1.080, 98.112
``u_ring`` bank 1                  R0     27.864, 98.112
``u_ring`` bank 2                  MY     48.492, 98.112
``u_ring`` bank 3                  R0     75.276, 98.112
``u_ring`` bank 4                  MY     1.080, 52.080
``u_ring`` bank 5                  R0     27.864, 52.080
``u_ring`` bank 6                  MY     48.492, 52.080
``u_ring`` bank 7                  R0     75.276, 52.080
``u_param_store`` bank 0           R0     189.324, 1.104
``u_param_store`` bank 1           R0     224.100, 1.104
================================== ====== ====================

Regions
-------

The floorplan is divided into the regions below for planning and for the
density report that the placement stage prints. They are derived from the
placed macros, so they move with the outline. No placement guide or fence
holds any unit in a region, because the timing-driven placer met timing and
left every region under 70% without one.

=========== ============================ ======================================= ========== ========== =======
Region      Box (um)                     Planned logic                           Cells um2  Free um2   Density
=========== ============================ ======================================= ========== ========== =======
Ring        1.1, 50.1 to 94.0, 150.1     8 ring banks, input stage, bank logic   769        1,835      41.9%
South-west  1.1, 1.1 to 94.0, 50.1       sequencer, weight table, registers      2,783      4,541      61.3%
Middle      94.0, 1.1 to 168.3, 150.1    lanes and accumulator                   6,803      11,076     61.4%
Solver      168.3, 1.1 to 187.3, 150.1   solver                                  1,925      2,827      68.1%
North-east  187.3, 87.1 to 240.8, 150.1  interpolator and output FIFO            1,778      3,367      52.8%
Param store 187.3, 1.1 to 240.8, 87.1    2 store banks and their channel         573        1,205      47.6%
=========== ============================ ======================================= ========== ========== =======

The densities are measured after placement, with taps, repair buffers and
the scan-enable tree included. The placer keeps the lanes in the west and
middle, where they also fill the ring channels, and puts the accumulator in
the north of the middle and east columns. The solver takes the south of the
middle and east columns, and the interpolator the strip in front of the
parameter store. This differs from the plan in the north-east corner, which
the accumulator now shares with the interpolator's output register. The
port paths there keep over 140 ps of slack, so the arrangement was kept.

Pins
----

The link pins run along the north edge on M5, and all other pins along the
west edge on M4. Each group is spread evenly over its stretch of the edge in
the order given here, and the north order is frozen with the outline.

========================== ===== ======================== =========== ========
Pins, in order             Edge  Stretch (um)             Pitch (um)  Layer
========================== ===== ======================== =========== ========
vec_data[0] to [63],       north x = 2.08 to 92.96        1.398       M5
vec_valid, vec_ready
par_data[0] to [127],      north x = 187.32 to 239.84     0.407       M5
par_valid, par_ready
scan_in, scan_out,         west  y = 2.08 to 49.08        0.409       M4
scan_en, clk, rst_n,
reg_clk, reg_rst_n,
reg_req, reg_write,
reg_addr, reg_wdata,
reg_ack, reg_rdata
========================== ===== ======================== =========== ========

The vector pins span the tile ring, and the parameter pins span the width of
the parameter-store block, west halo included. The west pins stay below the
tile ring, whose banks block M4 along the rest of the edge. A port that has
no place in this plan stops the floorplan stage with an error.

Power grid
----------

The grid has rails on M1 and M2 along the rows, straps on M5 and M6 that also
cross the SRAMs, and straps on M7 that are the block's supply pins. Each M5
strap that crosses an SRAM joins the SRAM's M4 supply stripes by a via. All
offsets count from the lower-left corner of the core, and each strap pair
starts with VSS.

===== ============= =========== ============ =========== ============
Layer Use           Width (um)  Pitch (um)   Offset (um) Spacing (um)
===== ============= =========== ============ =========== ============
M1    rails         0.018       row          on the rows
M2    rails         0.018       row          on the rows
M5    straps        0.120       5.4          0.348       0.072
M6    straps        0.288       5.4          0.513       0.096
M7    straps, pins  0.544       10.8         2.700       5.4 centres
===== ============= =========== ============ =========== ============

The M7 straps run the full height of the core, from y = 1.08 to 150.12 um in
die coordinates. Their centres are:

- VSS, 22 straps at x = 3.78 + 10.8 k um for k = 0 to 21 (3.78 to 230.58 um)
- VDD, 22 straps at x = 9.18 + 10.8 k um for k = 0 to 21 (9.18 to 235.98 um)

The IR analysis feeds the supply at points on these straps, where the M8
straps of the ISP are taken to cross them: VDD at y = 10 + 20 k um and VSS
at y = 20 + 20 k um. ``scripts/power_sources.py`` writes these points into
the sign-off configuration from the final DEF.

The M5 offset keeps the straps clear of the east ends of the SRAMs' M4
supply stripes. At 0.300 um a VDD strap at x = 17.71 um and a VSS strap at
x = 44.52 um overlapped the stripe ends of the west ring banks by 40 and
16 nm, too little for a via, and 220 crossings had none. One M5 track
further east both straps clear the stripes, and every strap over an SRAM
covers its stripes across its full width. The floorplan check fails on a
strap that overlaps a stripe by less than its width and on a full crossing
without a via (4,064 crossings, all joined). The vias from M6
to M7 are drawn with a cut pitch of 0.078 um, because the default array puts
the cuts closer than the 0.045 um spacing that the DRC deck requires.

Taps and rows
-------------

Rows are cut 2 um around every macro. Each row piece gets a tap cell
(TAPCELL_ASAP7_75t_L) at both ends, and the taps in between form a
checkerboard, 50 um apart along a row and shifted by 25 um from one row to
the next. Every cell is then within 25 um of a tap, inside the 30 um that the
kit allows. The 6 um rows of the ring channels are tapped by their end cells.
The floorplan holds 1,555 row pieces, 1,742 end taps and 1,500 other taps.

Scan
----

After the floorplan every flip-flop with a scan twin of the same drive and
flavour is replaced under its own name: DFFHQNx1 to x3 by SDFHx1 to x3, and
DFFLQNx1 to x3 by SDFLx1 to x3. D, CLK and QN keep their nets, and SE joins
scan_en. The two stages of each synchronizer (the registers stage1 and stage2
of ``mfit_sync`` and ``mfit_reset_sync``) stay plain flip-flops outside every
chain, so no register anywhere else may take those names. A flip-flop without
a scan twin stops the stage with an error.

After a first global placement the scan flip-flops are stitched by location.
Each one is assigned to a clock by tracing its clock pin back through buffers
and clock gates to a port. The reg_clk flip-flops form chain 15, and the clk
flip-flops are cut into 15 bands of equal count from south to north, chain 0
in the south. Each chain runs east along the upper half of its band and back
west along the lower half, so that it starts and ends near the west edge.
Falling-edge flip-flops would go last in their chain. Each QN drives the next
SI, so the chain inverts at every flip-flop.

======= ======= ===============
Chains  Clock   Length
======= ======= ===============
0 to 14 clk     1,127 or 1,128
15      reg_clk 82
======= ======= ===============

The placement stage writes the order to ``place/chains.txt`` in the build
folder (``build/mfit_1g25`` at the head). A header line
``chain N CLOCK LENGTH scan_in[N] scan_out[N]`` opens each chain and is
followed by its flip-flops from scan_in to scan_out, one netlist name a
line. The placement repair gives scan_en a buffer tree, with about 850
buffers in 15 levels and no more than 47 loads on a net.

Placement
---------

The placement stage reads the floorplan, runs a quick global placement for
the stitching, and then a timing-driven and routability-driven global
placement at a target density of 0.70. Both global placements keep 8 sites
(0.43 um) free on each side of every clock gate, because the clock-tree stage
puts a root buffer beside each gate, and in the solver contexts, with a gate
for every 32 bank registers, those buffers left gcell edges over capacity.
The padding is removed before legalizing. Design repair and setup repair follow
at the slow corner (SS, LVT libraries first), with the functional constraints,
ideal clocks, 5% derates and 27 ps of setup uncertainty. The scan flip-flops
and the clock gates are timed like every other cell. After legalization a
second setup repair and legalization recover what the moves cost.

The flow was judged on an earlier synthesis of the RTL (87,528 cells) and
then run on the first full synthesis. Both changes below come from the first
of these runs.

========================== ============== ========== ======= ===== ======
Netlist                    Scan flops     WNS (ps)   TNS     SLVT  Time
                           sized, second
                           repair
========================== ============== ========== ======= ===== ======
Earlier, 87,528 cells      no             -37.6      -463 ps 9.9%  76 s
Earlier, 87,528 cells      yes            +22.7      0       7.5%  98 s
First full, 89,158 cells   no             +7.6       0       8.9%  52 s
First full, 89,158 cells   yes            +9.2       0       7.2%  51 s
========================== ============== ========== ======= ===== ======

WNS is read at the slow corner after legalization, and times are for four
threads. In the first run the scan flip-flops kept the size that synthesis
gave their plain twins, because the cell list that bars scan flip-flops from
synthesis also barred them from repair. Its worst paths started at SDFHx1
cells driving long wires in the lanes (126 ps from clock to QN on the worst
one). Repair may now size the scan flip-flops and change their flavour. The
same run lost 54 ps in legalization (from +16.6 ps after repair to -37.6 ps),
which a second repair after legalization wins back. On the first full
synthesis legalization cost 10 ps and the second repair had nothing left to
do. The worst paths that remain end in the moment and quadratic-form
registers of the lanes. The link ports keep over 140 ps (par_ready to the
output register), and 68% of the core is used after placement.

At the end of global placement the routing estimate puts the top 1% of
edges at 0.99 of their capacity, and the top 5% at 0.86 horizontally and
0.79 vertically. A global route of the placed block on M2 to M7 ends with no
overflow and uses 26% of the tracks.

The stage writes ``mfit.odb``, ``mfit.def`` (for the early sign-off run and
for pictures) and ``mfit.v`` to the build folder's ``place/``, and prints
the worst paths, the worst slack of each timing group before and after its
repair, the density of each region, the share of each threshold flavour and
the levels of the scan-enable tree. ``make images`` draws ``layout.png`` and
a placement density map, ``density.png``, into the same folder.

Checking the floorplan
----------------------

``scripts/check_floorplan.tcl`` reads the placed DEF, the synthesized
netlist and the chain file, and fails with a line for each target that is
missed:

- the die is 1.6 times as wide as tall, within 1%, and the core equals the
  frozen outline
- the synthesized cells and macros fill the core to 63%, within 2 points
- there are 8 ring and 2 store macros, each in R0 or MY, inside the core, on
  the manufacturing grid and with its pins on the M4 tracks, the ring in four
  facing pairs across its channel and the store facing west and flush with
  the south and east edges
- no standard cell lies in a halo, and no two macros come closer than it
- the north edge holds exactly the link pins in the frozen order, all other
  pins lie on the west edge, and every signal pin is on M2 to M7
- signals are routed up to M7, no supply wire lies above it, and the supply
  pins are M7 straps
- there are 16 chains, each linked from its scan_in through every listed
  flip-flop to its scan_out with no odd number of inverters, chain 15 on
  reg_clk and the others on clk, with no synchronizer stage, and every other
  flip-flop is a scan flip-flop in exactly one chain

You can point it at another layout with ``CHECK_DEF`` and ``CHECK_CHAINS``.
On a copy of the placed DEF in which vec_data[3] and vec_data[4] had swapped
places, it reported the fourth pin from the west as vec_data[4] where
vec_data[3] belongs, and exited with 1.

Three-lane derivative
---------------------

The three-lane derivative (``make CONFIG=mfit_3lane``) runs the same stages
with the same settings, in a larger outline of its own. Its outline, the
reasons for its floorplan and the region densities at placement are given
in the section *Three-lane derivative* of the *MFIT specification*. The
floorplan stage sized the core from the derivative's first synthesis
(263.520 x 164.160 um), and the RTL freeze fixed that outline in
``flow/mfit_3lane.mk``.

Because the macros are placed from the core's edges, the tile ring keeps
its x positions and orientations and moves up with the north edge, to
y = 113.232 um (banks 0 to 3) and 67.200 um (banks 4 to 7). The
parameter-store banks stay flush with the south and east edges, at
x = 213.084 and 247.860 um. The regions move with the macros:

=========== ============================
Region      Box (um)
=========== ============================
Ring        1.1, 65.2 to 94.0, 165.2
South-west  1.1, 1.1 to 94.0, 65.2
Middle      94.0, 1.1 to 192.1, 165.2
Solver      192.1, 1.1 to 211.1, 165.2
North-east  211.1, 87.1 to 264.6, 165.2
Param store 211.1, 1.1 to 264.6, 87.1
=========== ============================

The other differences from the grade are these:

- The vector pins keep their stretch, and the parameter pins run from
  x = 211.08 to 263.60 um. The 116 west pins run from y = 2.08 to 64.20 um,
  0.540 um apart.
- The M7 grid holds 25 VSS straps (3.78 to 262.98 um) and 24 VDD straps
  (9.18 to 257.58 um).
- The floorplan holds 1,611 row pieces, 1,854 end taps and 2,058 other taps.
- Chains 0 to 14 hold 1,400 or 1,401 flip-flops each, and chain 15 holds 82.
- ``MACRO_PIN_BAND`` is 3 um, so the placement stage holds a band outside
  the halo of each SRAM's pin face at 50% density and prints each band. The
  bands are removed after the timing-driven global placement, because the
  taps and end caps under them would fail the legalizer's check.
