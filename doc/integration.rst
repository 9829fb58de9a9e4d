MFIT integration notes
======================

``mfit`` is delivered as one hard macro for the ISP's data channel. This
note is for you if you place it, supply it, time it at the top or test it.
Ports, registers and resets are in the *MFIT interface*, and the floorplan
is in *MFIT floorplan*. Where the releases, the two speed grades or the
three-lane derivative differ, a section gives each.

Taking the three-lane derivative
--------------------------------

Release 1.4 is the three-lane derivative, ``mfit_3lane``: the block's
function with three residual lanes, at 1.11 GHz, for a camera pipe that
needs a tile row in at most 1,200 cycles, and release 1.4.1 is its new
layout with the repairs that *Moving to releases 1.3.1 and 1.4.1*
describes. Its ports, pin names and pin
order along each edge are those of the grade, and so are its registers,
resets and test mode (the BUILD register reads 3). It has an outline of its
own, so you floorplan, pin and supply it as a new macro:

============================= ==============================================
Item                          Derivative (release 1.4.1)
============================= ==============================================
Cell name                     ``mfit``, as the grade's
Die                           265.680 x 166.320 um (44,188 um2), M1 to M7
                              blocked over the whole die
North edge, M5                196 pins, ``vec_data[0]`` to ``par_ready``,
                              centres x = 2.076 to 263.580 um
West edge, M4                 116 pins, ``scan_in[0]`` to ``reg_rdata[31]``,
                              centres y = 2.076 to 64.188 um
M7 straps                     25 VSS at x = 3.78 + 10.8 k um (to 262.98 um)
                              and 24 VDD at x = 9.18 + 10.8 k um (to
                              257.58 um), 0.544 um wide, full core height
Core clock                    900 ps, port budgets 405 ps (vector link),
                              360 ps (parameter link), 2.0 ns (register
                              port), scan ports and rst_n 450 ps
Core reset                    4 clk cycles, 3.6 ns at 900 ps
Scan chains                   chains 3, 7, 11 and 14 hold 1,401 flip-flops,
                              the other clk chains 1,400, chain 15 holds 82
Views                         ``views/1.4.1/`` and ``build/mfit_3lane/views/``
                              (``make CONFIG=mfit_3lane views``)
============================= ==============================================

Both the grade and the derivative are delivered as ``mfit``. A chip can
hold one of each, since they share no signal and each has its own clock,
but you must first rename one of them in every view (the GDS top cell, the
LEF macro, the Liberty cell and the netlist module), because two different
cells of one name cannot stand in one library. The SRAM and standard cells
inside are the kit's and are shared. The derivative needs its clk at
900 ps or slower, and the grade's 800 ps clock is too fast for it.

Sign-off measures the derivative's static drop as for the grade, with M8
straps of each net taken 20 um apart from the macro's lower edge (VDD at
y = 10 + 20 k um, VSS at y = 20 + 20 k um), which gives 192 VDD and 200 VSS
feed points. On release 1.4.1 it reads 1.24% (8.68 mV) on VDD and 1.24%
(8.65 mV) on VSS against 3% (run 25), which leaves 1.76% (12.3 mV) on each
for your grid at the feed points. Release 1.4 read 1.10% and 1.04% (run
23), and 1.02% and 1.12% with the M8 rows moved up 10 um, which was not
measured again on 1.4.1.

At TT release 1.4.1 draws, on the specification's windows at 900 ps (run
25, the SRAM columns are estimates from the abstracts):

========= ============== ============== ==============
Window    Cells          SRAMs          Sum
          (measured)     (estimate)     (estimate)
========= ============== ============== ==============
full      59.57 mW       10.62 mW       70.19 mW
idle      4.34 mW        1.29 mW        5.63 mW
preview   14.85 mW       3.81 mW        18.66 mW
========= ============== ============== ==============

The cells' idle and preview ratios are 7.29% and 24.92% of full load, and
the sum's 8.02% and 26.58%. Sign-off's power over its whole workload is
58.92 mW (58.53 mW in release 1.4), which includes the limits' fixed 2.0 mW for each 256x64
macro and 3.5 mW for each 256x128 macro (23.0 mW).

Taking the 1.25 GHz grade
-------------------------

Release 1.2 is the block of release 1.1 closed at 800 ps, and release 1.3
is the same grade with gated SRAM clocks (next section). The function, the
outline, the pins, their order and positions, the supply straps and the
abstract are those of release 1.1: ``views/1.2/mfit.lef`` and
``views/1.2/mfit_pins.txt`` equal ``views/mfit.lef`` and
``views/mfit_pins.txt`` byte for byte, so a chip floorplanned for one grade
takes the other without a change to its floorplan, pin assignment or power
grid. You must take the grade's own:

============================= ==============================================
View                          Why it differs
============================= ==============================================
GDS, netlist and SPEF         a new layout of the same floorplan, synthesized
                              and repaired for 800 ps
``mfit_func.sdc``,            the core clock at 800 ps, the half-period ports
``mfit_shift.sdc``            (scan ports and rst_n in functional mode) at
                              400 ps, and the bounds of the reset and of the
                              register-port crossing at 800 ps
timing models (both modes,    arcs and clock insertion of the new layout
SS, FF, TT)
power and IR figures          the faster clock and the new cells (see the
                              tables below, which give both grades)
scan chains                   chains 0, 5 and 10 hold 1,136 flip-flops, the
                              other clk chains 1,137, chain 15 holds 82
============================= ==============================================

The link budgets keep their values in ps (405, 360 and 2,000 ps), so the
matcher and the warper must meet them at 800 ps. The core reset needs its
four clk cycles at the faster clock, 3.2 ns. Every text view of the grade
is in ``views/1.2/``, and ``doc/release.rst`` gives the digests of the
others.

Moving to releases 1.3.1 and 1.4.1
----------------------------------

Release 1.3.1 is the 1.25 GHz grade of release 1.3, and release 1.4.1 the
three-lane derivative of release 1.4, each laid out again with two repairs
of the register block. An access that is open when both resets are
asserted is now dropped, where the core used to carry it out after a reset
of the minimum length, and STATUS[1] now also reads 1 in the cycle in which
a frame opens. The *MFIT interface* gives both rules in *Resets* and in the
register map. The outlines, the pins, their order and positions, the supply
straps and the abstracts are unchanged: ``views/1.3.1/mfit.lef`` and
``views/1.3.1/mfit_pins.txt`` equal the 1.3 files byte for byte, and the
files in ``views/1.4.1/`` the 1.4 files, so your floorplan, pin assignment
and power grid stand. You must take again:

============================= ==============================================
View                          Why it changed
============================= ==============================================
GDS, netlist and SPEF         a new layout of the same floorplan, with a
                              synchronizer of reg_rst_n on clk
``mfit_func.sdc``,            port budgets resolved on the new clock tree
``mfit_shift.sdc``
timing models (both modes,    arcs and clock insertion of the new layout,
SS, FF, TT)                   and setup arcs from reg_rst_n to clk
power and IR figures          the new layout (see Power and Supply and IR
                              drop)
============================= ==============================================

reg_rst_n now enters a synchronizer on clk as well as its own on reg_clk,
so the timing models give it setup arcs to both clocks. With the two clocks
unrelated at the top, as *Clocks and constraints* asks, the arcs to clk
time nothing, and the block's SDC bounds the path from the pin to 5 ns.
Redo the top's timing, your power and IR analysis, your scan patterns and
the merge of the macro's GDS.

Moving from release 1.2 to 1.3
-------------------------------

Release 1.3 is release 1.2 with the clock of each SRAM gated by its
accesses. The function, the latencies, the outline, the pins, their order
and positions, the supply straps and the abstract are unchanged:
``views/1.3/mfit.lef`` and ``views/1.3/mfit_pins.txt`` equal the 1.2 files
byte for byte, so your floorplan, pin assignment and power grid stand. You
must take again:

============================= ==============================================
View                          Why it changed
============================= ==============================================
GDS, netlist and SPEF         a new layout of the same floorplan, with ten
                              clock gates beside the SRAMs
``mfit_func.sdc``,            port budgets resolved on the new clock tree
``mfit_shift.sdc``
timing models (both modes,    arcs and clock insertion of the new layout
SS, FF, TT)
power and IR figures          the SRAMs draw their clock energy only when
                              accessed (see Power and Supply and IR drop)
============================= ==============================================

Redo the top's timing, your power and IR analysis, your scan patterns and
the merge of the macro's GDS. In shift, ``scan_en`` opens every SRAM's
clock gate, so the macros are clocked on every shift edge as before.

Moving from release 1.0 to 1.1
-------------------------------

Release 1.1 is an ECO on the 1.0 layout that changes only the solver's
degenerate test. The outline, the pins, their order and positions, the
supply straps and the abstract are the same, and ``views/mfit.lef`` and
``views/mfit_pins.txt`` equal the 1.0 files byte for byte, so your
floorplan, pin assignment and power grid stand. You must take again:

============================= ==============================================
View                          Why it changed
============================= ==============================================
GDS                           about 6,300 cells added and 4,000 removed in
                              the solver, and the fill placed again
netlist and SPEF              the new logic and its wires
``mfit_func.sdc``,            port budgets resolved on the ECO's clock tree
``mfit_shift.sdc``            (another reference register)
timing models (both modes,    arcs and clock insertion of the ECO layout
SS, FF, TT)
scan chains                   chains 5 and 7 hold 1,201 and 1,191 flip-flops
============================= ==============================================

Redo the top's timing, its flat timing across the macro, your scan patterns
and the merge of the macro's GDS. A row whose window is singular now ends
with its fallback flag set, and the solve takes up to 344 cycles instead of
276, which the warper does not see at 256 columns.

Outline and pins
----------------

The die is 241.920 x 151.200 um and is fixed from the RTL freeze on. The
vector and parameter links leave on M5 along the north edge, matcher
outputs west to east and then warper inputs, so that you can abut the
matcher and warper channels. Every other pin is on M4 along the west edge.
The abstract blocks M1 to M7 over the whole die, so your routes cross the
macro on M8 and M9 only.

The pin-order file ``views/mfit_pins.txt`` is generated from the final
layout. It lists every signal pin with its edge, its order along the edge,
its layer and the centre of its shape, and every supply strap with its
layer and centre. The order counts from 1, west to east on the north edge
and south to north on the west edge:

=========== ===== ===== ============================ ===========================
Edge        Layer Pins  First and last               Span of the centres (um)
=========== ===== ===== ============================ ===========================
north       M5    196   vec_data[0], par_ready       x = 2.076 to 239.820
west        M4    116   scan_in[0], reg_rdata[31]    y = 2.076 to 49.068
=========== ===== ===== ============================ ===========================

Take pin positions from this file or from the LEF. The north order is frozen
with the outline, while the west positions may move with a new layout, which
comes with a new file.

Supply and IR drop
------------------

VDD and VSS are the macro's M7 straps, 22 of each, 0.544 um wide and 10.8 um
apart, running the full height of the core (y = 1.071 to 150.129 um). The
first VSS strap is centred at x = 3.78 um and the first VDD strap at
x = 9.18 um. Join them from your M8 straps.

Sign-off measures the block's static drop at TT (0.70 V) with the workload's
power, feeding each net as an ideal source at fixed points on its M7 straps.
The points are the crossings of every strap with M8 straps of the same net
taken 20 um apart, VDD at y = 10 + 20 k um and VSS at y = 20 + 20 k um from
the macro's lower edge, which gives 7 rows of 22, or 154 points, on each net.
The measured drop is therefore the block's own, from those points down to the
cells. Your grid adds its own drop from the bumps to the same points, and the
two add up against the limit of 3% of the supply:

====== =========================== =============================== ==========
Net    Block drop (sign-off)       Left for your grid at the       Share of
                                   feed points                     the limit
====== =========================== =============================== ==========
VDD    1.00% (7.0 mV)              2.00% (14.0 mV)                 67%
VSS    1.06% (7.4 mV)              1.94% (13.6 mV)                 65%
====== =========================== =============================== ==========

The 1.25 GHz grade drops more, because its SRAMs are charged 2.25 and
3.94 mW instead of 2.0 and 3.5 mW and its cells switch faster:

====== =========================== =============================== ==========
Net    Block drop, 1.25 GHz        Left for your grid at the       Share of
       (sign-off)                  feed points                     the limit
====== =========================== =============================== ==========
VDD    1.26% (8.85 mV)             1.74% (12.2 mV)                 42%
VSS    1.56% (10.9 mV)             1.44% (10.1 mV)                 52%
====== =========================== =============================== ==========

These come from the whole sign-off of release 1.2 (run 16), with the feed
points above. Release 1.3 drops 1.22% (8.50 mV) on VDD and 1.30%
(9.09 mV) on VSS (run 19), leaving 1.78% and 1.70% for your grid, and
release 1.3.1 drops 1.36% (9.49 mV) and 1.39% (9.73 mV) (run 25), leaving
1.64% and 1.61%. The 1.11 GHz figures come from the sign-off run of the release
1.0 layout (run 7),
and the whole sign-off run of release 1.1 (run 11) read the same drops to
the hundredth of a percent: 1.0014% (7.01 mV) on VDD and 1.0613% (7.43 mV)
on VSS. The grid and supply pins of 1.1 are those of 1.0, and its standard
cells draw 2.5% more at full load. Your grid may drop no more than the
figure above at any feed point. A top grid sparser than the assumed one
feeds fewer points, so the block then drops more than it does here, and you
must then analyse the two levels together.

Power
-----

The specification's workload has three windows: full load (the sustained
workload), idle (the block waiting with its clocks running) and a one-pass
preview frame. At TT (0.70 V, 25 C) the block draws:

========= ================ ================ ================ ================
Window    Standard cells,  Standard cells,  Ten SRAMs        Sum, 1.1
          1.0 (measured)   1.1 (measured)   (estimate)       (estimate)
========= ================ ================ ================ ================
full      40.65 mW         41.66 mW         31.24 mW         72.90 mW
idle      3.36 mW          3.44 mW          31.18 mW         34.62 mW
preview   10.99 mW         11.38 mW         31.20 mW         42.58 mW
========= ================ ================ ================ ================

At 800 ps the 1.25 GHz grade draws, on the same windows (run 19, both
releases measured at 800 ps):

========= ============ ============ ============ ============ ============ ============
Window    Cells, 1.2   Cells, 1.3   SRAMs, 1.2   SRAMs, 1.3   Sum, 1.2     Sum, 1.3
          (measured)   (measured)   (estimate)   (estimate)   (estimate)   (estimate)
========= ============ ============ ============ ============ ============ ============
full      48.85 mW     48.40 mW     34.98 mW     8.32 mW      83.84 mW     56.72 mW
idle      4.28 mW      3.84 mW      34.91 mW     1.29 mW      39.19 mW     5.13 mW
preview   13.40 mW     13.06 mW     34.94 mW     3.39 mW      48.34 mW     16.44 mW
========= ============ ============ ============ ============ ============ ============

The cells' ratios of release 1.3 are 7.94% (idle) and 26.97% (preview) of
full load, and those of the sum 9.05% and 28.99%. Release 1.3.1 draws
48.39, 3.94 and 13.10 mW in its cells and 56.71, 5.23 and 16.48 mW in the
sum on the same windows (run 25), for ratios of 8.13% and 27.07% (cells)
and 9.21% and 29.06% (sum). Release 1.2's figures in
earlier versions of this note (43.85, 4.25 and 12.36 mW of cells) came from
a bench run at 900 ps. Sign-off's power over its whole workload is 59.16 mW
for release 1.3.1, 59.13 mW for 1.3 and 89.34 mW for 1.2. It includes a fixed 2.25 mW for each
256x64 macro and 3.94 mW for each 256x128 macro (25.88 mW), which the
limits charge for the IR analysis and which the sums above leave out.

The standard-cell figures come from a gate-level simulation of the final
netlist with extracted parasitics, without glitch power, and their ratios
(idle 8.26% and preview 27.03% of full load in 1.0, 8.26% and 27.31% in
1.1) are the ones that the specification limits. The SRAM figures are estimates from the macros'
typical-only abstracts, which charge every clock edge whether the macro is
enabled or not. Up to release 1.2 the SRAM clocks were not gated, so the
estimate was nearly the same in every window. In release 1.3 each macro is
clocked only when it is read or written, so the estimate follows the
workload's access rate. Plan the supply for the full-load sum, and
take the SRAM part as the abstracts' figure, not as a measurement.

Clocks and constraints
----------------------

clk (900 ps, or 800 ps in the 1.25 GHz grade) and reg_clk (5 ns) are
asynchronous to each other. Time them
as unrelated at the top, as the block does, and give the macro's ports the
budgets of ``constraints/mfit_func.sdc`` (at the release 1.1 commit; the
grade's are below): the vector link's inputs arrive
405 ps after clk, the parameter link's outputs must leave 360 ps before the
next edge, and the register port gets 2.0 ns each way on reg_clk. The
budgets count from the mean clock arrival at the block's registers. The
block's clock tree delays clk by 263 to 291 ps at SS (275 ps on average)
and by 171 to 196 ps at FF from the port to the registers, and reg_clk by
136 to 149 ps at SS. Balance the top's tree for these insertion delays,
which the timing models also carry (``max_clock_tree_path``). In release 1.1
the 128 flip-flops of the solver's new bank words see clk up to 348 ps at SS
(232 ps at FF), behind the clock buffers of their new gates. In shift
mode (``constraints/mfit_shift.sdc``) both clocks have a period of 10 ns and
every port gets 3.0 ns each way on the clock of its chain.

In the 1.25 GHz grade the budgets keep their values in ps, from
``constraints/mfit_1g25_func.sdc`` and ``mfit_1g25_shift.sdc``, and the
block's tree delays clk by 275 ps on average at SS, with register arrivals
of 275.9 to 309.4 ps at SS and 178.1 to 204.0 ps at FF with the late derate
(the clock report of run 16).

Resets
------

Both resets are asynchronous inputs. Each one enters a two-flop
synchronizer of its own domain, on assertion as well as on release, and the
second flop drives the domain's synchronous reset. The reset therefore acts
only while its clock runs, and you must hold it low for at least four
cycles of its own clock:

============ ========== ===================================== ============ =============
Reset        Clock      Cycles needed                         Minimum      At the clock
============ ========== ===================================== ============ =============
rst_n        clk        2 synchronizer stages, 1 clear edge,  4 clk        3.6 ns at
                        1 margin                                           900 ps
reg_rst_n    reg_clk    the same                              4 reg_clk    20 ns at 5 ns
============ ========== ===================================== ============ =============

With a slower clock the minimum grows with its period, because it is counted
in edges. When you assert both resets, each must meet its own minimum, in any
order and with any overlap. vec_ready and par_valid fall two clk edges after
rst_n falls, and reg_ack falls two reg_clk edges after reg_rst_n falls.

Test
----

The block has one test mode, scan shift, selected by scan_en. The scan
flip-flops form 16 chains. Chain i runs from scan_in[i] to scan_out[i],
chains 0 to 14 on clk and chain 15 on reg_clk. On the layouts of releases
1.3.1 and 1.4.1 the chains are:

============= ========== ============ ================== ======================
Release       Chains     Clock        Flip-flops         Polarity at scan_out
============= ========== ============ ================== ======================
1.3.1 (grade) 0, 5, 10   clk          1,136 each         as shifted in
1.3.1 (grade) the other  clk          1,137 each         inverted
              clk chains
1.4.1         3, 7, 11,  clk          1,401 each         inverted
              14
1.4.1         the other  clk          1,400 each         as shifted in
              clk chains
both          15         reg_clk      82                 as shifted in
============= ========== ============ ================== ======================

Each scan flip-flop stores its scan input inverted, so a flip-flop at an odd
position in its chain holds the complement of the bit shifted in, and a chain
of odd length inverts from scan_in to scan_out. The chain order, flip-flop by
flip-flop, is written with each layout into the placement stage's chain
record (``place/chains.txt`` in the build folder), and the lengths can change
with a new layout. The ten flip-flops of the reset and handshake
synchronizers are plain flip-flops outside every chain. The SRAMs are on no
chain, and their contents are lost in shift, because every SRAM's clock gate
is open and its chip and write enables come from flip-flops that hold the
shifting bits.

To enter shift mode:

1. Stop clk and reg_clk low after the last functional edge.
2. Raise scan_en. Both SDC files and both sets of timing models hold scan_en
   by case analysis, so it is not timed against either clock and must only
   change while both clocks are stopped. ``make scan-enable`` reports how
   long it takes to settle: from the pin, scan_en must be stable 1.34 ns
   before the next clk edge and 0.74 ns before the next reg_clk edge in
   release 1.3.1, and 1.22 ns and 0.52 ns in release 1.4.1, both more than
   a clk period, at SS.
3. Run both clocks at up to 100 MHz (10 ns). The clock gates take scan_en on
   their test enable, so every chain shifts on every edge.
4. Drive each scan_in within 3.0 ns after the rising edge of its chain's
   clock. Each scan_out settles at least 3.0 ns before the next rising edge
   and holds past it, so you can sample it on that edge. These are the port
   budgets of the shift-mode SDC (``constraints/mfit_1g25_shift.sdc`` at the
   head), counted from the mean clock arrival at the registers as in
   functional mode.
5. Shift 1,137 clk edges (1,401 in release 1.4.1) to load or unload every
   core chain, and 82 reg_clk edges for chain 15. Extra edges only shift
   further.

Hold rst_n and reg_rst_n low while you shift, as the scan shift simulation
does. The synchronizers keep sampling them, and a reset held low keeps
vec_ready, par_valid and reg_ack low, so no link transfer or register access
can start while the chains hold arbitrary values.

To leave shift mode:

1. Stop both clocks low after the last shift edge.
2. Lower scan_en.
3. Run both clocks and keep rst_n and reg_rst_n low for at least the
   minimums given under Resets, then release them. Shifting leaves arbitrary
   values in every chained flip-flop, both halves of the register handshake
   included, so both resets are needed before the first register access or
   link transfer.

scan_out[i] follows the last flip-flop of its chain in functional mode too,
so ignore it there.

Hand-off views
--------------

``make views`` writes the views of the finished macro into its build
folder's ``views/`` after the GDS stage (``build/mfit_1g25/views/`` for the
1.25 GHz grade at the head), and checks each one. The text views are also
committed, release 1.1's in ``views/``, release 1.0's in ``views/1.0/`` and
the grade's in ``views/1.2/``, and sign-off holds them equal to the ones it
rebuilds. The files have the same names in each.

=========================== =========================================================
File                        Contents
=========================== =========================================================
``mfit.gds``                finished layout with fill
``mfit.lef``                abstract with 116 pins on M4 at the west edge, 196 on M5
                            at the north edge, VDD and VSS as M7 straps, and M1 to
                            M7 blocked over the whole die
``mfit_pins.txt``           pin order, as described above
``mfit.v``                  final netlist without fill, taps or supply connections
``mfit_func.sdc``           functional constraints after the clock tree, with the
                            port budgets resolved on the extracted tree
``mfit_shift.sdc``          shift constraints, resolved the same way
``mfit_SS.spef`` (FF, TT)   parasitics of the routed wires
``mfit_func_SS.lib``        timing model of the functional mode, one cell ``mfit``
(FF, TT)
``mfit_shift_SS.lib``       timing model of the shift mode
(FF, TT)
``SHA256SUMS``              digests of the GDS, the netlist and the SPEF files,
                            which are not committed
=========================== =========================================================

SS (0.63 V, 100 C) is the setup corner, FF (0.77 V, 0 C) the hold corner and
TT (0.70 V, 25 C) the power corner. Note these limits of the views:

- The SRAMs have a typical Liberty view only, used at every corner with a 10%
  derate, so figures that rest on the SRAMs are estimates.
- The kit's extraction rules hold one RC model, so the three SPEF files hold
  the same extraction. The corners differ in the cell libraries only.
- The setup, hold and minimum-period figures of a model carry the block's
  derates, and its delay arcs do not, so your own derate applies to them once.
- The models leave out the bounds of the crossings into the register blocks.
  Treat clk and reg_clk as asynchronous at the top, as the block does.
- The models are written without the SDC's driving cells, so that your own
  drivers apply.
- The shift models equal the functional ones within 0.34 ps, because the
  arcs follow the netlist and the modes differ in scan_en alone. They keep
  the arcs of the functional ports, which are met with ease at 10 ns.
- The reserved outputs par_data[127:123] are tied low and have no arc.
