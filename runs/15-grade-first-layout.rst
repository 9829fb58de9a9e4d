Run 15: the 1.25 GHz grade, first layout
=========================================

This run took the mainline RTL, which carries release 1.1's function, through
synthesis and the whole flow at 800 ps with the release 1.0 floorplan and
stage settings, and signed off the result. It decided that the grade needs
no pipeline change and that the only miss was hold at two scan inputs.
Commits 42fb4a5 to ef33754 (the stages' inputs), with the group report of
353b6d8 added to the place stage afterwards, which changes no result.

Synthesis and placement
-----------------------

Synthesis against 800 ps gives 88,171 cells (17,142 registers), against
87,852 for release 1.1 at 900 ps. Its own layout estimate misses the clock by
101 ps, on ``vec_ready`` behind the core reset synchronizer and on the lanes'
multipliers, whose weight operand drives about 27 partial-product cells:

.. code-block:: text

   Note: [FLOW-040] 88171 cells, 17142 of them registers, area 21359.5; the
   clock of 800 ps is missed by 101 ps, by an estimate of the layout

The place stage times each group at SS with the scan flip-flops swapped in,
the clock gates, the 5% derates and the 27 ps uncertainty, with ideal
clocks. Before its repair four groups are short (lanes -60.8 ps in the
residual's subtract and saturation into ``u_error``, solver -23.2 ps into
``s2_c_align``, input stage -7.3 ps into the FIFO count, interpolator
-1.8 ps). The repair sized 21,450 cells, 17,216 of them by threshold
flavour, and meets every group, the worst at +7.6 ps. The specification's
section on the grade has the table of every group.

Routed layout
-------------

============================ =========== =========== =========== ========
Stage (layout tool's timing) Setup SS ps Hold FF ps  SLVT share  Cells
============================ =========== =========== =========== ========
Place                        +7.6        n/a         16.0%       93,471
Clock tree, after repair     +17.2       +10.0       21.5%       100,871
Route                        +8.7        -6.0        22.7%       103,744
ECO                          +8.7        +4.3        22.7%       103,745
============================ =========== =========== =========== ========

The clock tree's repair pads hold at FF with 6,010 buffers (5,047 endpoints
missed, the worst of them scan-enable and scan-in pins of lane flip-flops),
and routing has no overflow and no router violation. The utilization goes from 63.75% at the floorplan to 67.99%.

Sign-off
--------

The whole sign-off on this layout (``signoff run signoff/mfit_1g25.toml -j
4``, 48 minutes) passed 28 checks and failed two:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 1077 s
           fail hold/func/FF: -0.006157 ns (at least 0), scan_in[14] to u_input.g_entry[0].word_q[1]$_DFF_P_/SI; 2 of 35302 endpoints miss, by 0.006668 ns in all
           fail hold/shift/FF: -0.006157 ns (at least 0), scan_in[14] to u_input.g_entry[0].word_q[1]$_DFF_P_/SI; 2 of 35302 endpoints miss, by 0.006668 ns in all
   PASS  ir           2 of 2 items passed, 2358 s
   PASS  drc          3 of 3 items passed, 2676 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mfit_1g25: run once with --record, and commit it

Setup at SS was +11.4 ps and met in every group. The record check needs the
grade's rows, which the whole run of run 16 writes. The two hold misses are
``scan_in[14]`` (-6.2 ps) and ``scan_in[13]`` (-0.5 ps), timed against the
register that sign-off takes as the ports' reference at FF. The ECO stage
had padded them to its 2 ps margin and timed them at +4.3 ps, against the
register that the layout tool's branch of the SDC helper takes as the
reference, which put the port paths 10.5 ps ahead of sign-off's timing. Release 1.0
missed its margin on ``scan_in[14]`` for the same reason. Static IR drop was
1.26% on VDD and 1.56% on VSS with the scaled SRAM power, and sign-off's
power figure 89.34 mW over its workload at TT, 60.87 mW of it the SRAMs'
estimate.

Run 16 repairs the port paths against sign-off's reference.
