MFIT integration notes
======================

``mfit`` is delivered as one hard macro for the ISP's data channel. This
note is for you if you place it, supply it, time it at the top or test it.
Ports, registers and resets are in the *MFIT interface*, and the floorplan
is in *MFIT floorplan*.

Outline and pins
----------------

The die is 241.920 x 151.200 um and is fixed from the RTL freeze on. The
vector and parameter links leave on M5 along the north edge, matcher
outputs west to east and then warper inputs, so that you can abut the
matcher and warper channels. Every other pin is on M4 along the west edge.
The abstract blocks M1 to M7 over the whole die, so your routes cross the
macro on M8 and M9 only.

Supply
------

VDD and VSS are the macro's M7 straps, 22 of each, 0.544 um wide and 10.8 um
apart, running the full height of the core. Join them from your M8 straps.
The IR figures of sign-off assume M8 straps of each net 20 um apart, VDD at
y = 10 + 20 k um and VSS at y = 20 + 20 k um from the macro's lower edge,
with a feed point at every crossing. A sparser top grid drops more, so check
the drop of the two levels together against the chip's budget.

Clocks and constraints
----------------------

clk (900 ps) and reg_clk (5 ns) are asynchronous to each other. Time them
as unrelated at the top, as the block does, and give the macro's ports the
budgets of ``constraints/mfit_func.sdc``: the vector link's inputs arrive
405 ps after clk, the parameter link's outputs must leave 360 ps before the
next edge, and the register port gets 2.0 ns each way on reg_clk. The
budgets count from the mean clock arrival at the block's registers.

Test
----

In shift mode, tie scan_en high and run both clocks at up to 100 MHz.
scan_in[i] feeds chain i and scan_out[i] ends it, with chain 15 on reg_clk.
Each chain inverts between its scan flip-flops. Hold scan_en low in
functional mode.

Hand-off views
--------------

``make views`` writes the views of the finished macro into
``build/mfit/views/`` after the GDS stage, and checks each one.

=========================== =========================================================
File                        Contents
=========================== =========================================================
``mfit.gds``                finished layout with fill
``mfit.lef``                abstract with 116 pins on M4 at the west edge, 196 on M5
                            at the north edge, VDD and VSS as M7 straps, and M1 to
                            M7 blocked over the whole die
``mfit.v``                  final netlist without fill, taps or supply connections
``mfit.sdc``                functional constraints after the clock tree, with the
                            port budgets resolved on the extracted tree
``mfit_SS.spef`` (FF, TT)   parasitics of the routed wires
``mfit_SS.lib`` (FF, TT)    timing model, one cell ``mfit``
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
- Only the functional mode is written.
