Run 2 and 3: first placement and its repair
===========================================

The first placement of an earlier netlist (87,528 cells) missed the period
by 37.6 ps, with a TNS of -463 ps. The worst paths ended in the lanes'
moment and quadratic registers, with scan flip-flops on both ends.

Two causes were found in the reports. The don't-use list barred every SDF
cell, so repair could not resize the scan flip-flops that placement had just
put in, and a weak SDFHx1 drove each multiplier input. Legalization after the
last repair then moved cells and cost 54 ps. The placement stage now frees
the scan flip-flops for resizing, and runs a second repair after
legalization.

========================= =============== ==============
Netlist                   WNS before      WNS after
========================= =============== ==============
87,528 cells              -37.6 ps        +22.7 ps
89,158 cells (run 3)      +7.6 ps         +9.2 ps
========================= =============== ==============

Run 3 placed at 68% utilization with no TNS. A trial global route used
25.8% of the tracks with no overflow. Density by region ran from 58.7% to
65.2% (see the region table of the floorplan document), so no placement
guides were needed. Shift-mode timing was not checked at placement.

Run 4 repeated the flow from a clean checkout of commit 35fb419 (86,816
cells, 17,004 registers): WNS +7.2 ps, TNS 0, utilization 68%, and the
floorplan check and the early sign-off run (lock, placement, sdc,
constrained, exceptions) passed.
