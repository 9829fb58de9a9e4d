Run 6: full flow of the committed RTL
=====================================

The whole flow ran from synthesis to the merged GDS on the committed RTL,
first in the working build and then from a clean checkout of commit d668dbe
(``make signoff``). The two builds gave the same figures at every stage, and
a whole sign-off run followed on the second.

Changes that the run called for
-------------------------------

Four faults of the flow came out on the way, each with its fix:

- The outline was sized from the synthesized flip-flops, before the larger
  scan flip-flops were swapped in, and gave 66.3% at the floorplan. The
  floorplan stage now swaps first, and the frozen core grew from 234.144 x
  145.260 um to 239.760 x 149.040 um (63.08%). The four global-route edges
  that had overflowed in a trial on the smaller outline went with it.
- Port buffering left each port on a net called ``NAME_port`` and gave the
  port's name to the net behind the buffer. Sign-off's netlist reader joins
  pins to nets by name, so the structure check saw a loop through
  ``par_valid``, 122 undriven hold buffers and 123 nets with two drivers,
  and equivalence failed on ``par_valid``. The ECO and finishing stages now
  rename the nets, and structure and equivalence pass.
- The finishing stage never wrote the GDS, and an old one passed for
  current: LVS found 2.5 million shapes of the database missing. A ``gds``
  stage now merges the layout.
- The routing stage repaired slew under the functional case analysis, which
  holds scan_en at 0, and sign-off read 40 scan-enable pins of the solver
  over the 320 ps limit at SS:

  .. code-block:: text

     fail slew/func/SS: 40 pins over; worst u_solver.g_pipe[1].u_fma.u_gate_s4.u_icg/SE
          0.368 ns (at most 0.32)

  The repair now runs with scan_en free, and each stage records the slew
  violations with scan_en free (none after the fix).

Stage figures
-------------

Slack is the layout tool's own figure, with SS and FF loaded and 5% OCV.

========== ========= ========= ========== ========== ======== ===== ======
Stage      Setup WNS Setup TNS Hold SS    Hold FF    Overflow DRC   Cells
========== ========= ========= ========== ========== ======== ===== ======
place      +12.7 ps  0                                                   
cts        +18.7 ps  0         +22.2 ps   +10.0 ps                  96,197
route      +11.7 ps  0         +18.8 ps   +9.0 ps    0        0     98,358
eco        +11.7 ps  0         +18.8 ps   +9.0 ps    0        0     98,358
final      +11.7 ps  0         +18.8 ps   +9.0 ps             0     98,358
========== ========= ========= ========== ========== ======== ===== ======

Synthesis gave 86,479 cells. The clock tree of clk has 1,344 buffers, with
insertion delays of 336.6 to 369.5 ps and 33.0 ps of skew at the registers;
reg_clk has 18 buffers and 12.5 ps of skew. The 16 scan chains hold 1,127 or
1,128 flip-flops each on clk. Global routing used 23% of the resources and
overflowed nowhere; the fullest gcell, at (67.3, 96.9) um in the ring
channel, was at 106% of what detailed routing can fill. The ECO stage found
nothing to repair. Threshold flavours: LVT 26.7%, RVT 63.7%, SLVT 9.5%. The
congestion map after routing is in ``06-route-congestion.png``.

The clock report of the final layout (``make clock-report``), insertion
delays in ps, shows the SRAMs' clock pins on the register tree, within the
spread of the registers:

.. code-block:: text

   clock    corner pins       count late_min late_mean late_max late_skew  skew_ocv
   clk      slow   register   16918    335.6    351.2    368.8      33.2      81.5
   clk      slow   gate         337    182.6    275.2    366.5     183.8     206.2
   clk      slow   sram          10    353.4    367.3    373.7      20.3      62.8
   clk      fast   register   16918    195.2    207.7    222.0      26.8      52.3
   reg_clk  slow   register      86    150.2    161.5    168.2      18.0      36.9

Sign-off
--------

``make signoff`` on the clean checkout ran the whole sign-off in both modes
(4 jobs, 97 minutes). Every check passed or had nothing to judge, except
``record``, which had no committed figures to compare with:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for mfit: run once with --record, and commit it
   SIGNOFF FAIL mfit (not signed off): 28 passed; failed: record

=================== =========================== ===========================
Figure              Functional mode             Scan shift
=================== =========================== ===========================
Setup WNS at SS     +19.7 ps                    +673.9 ps
Hold WNS at SS      +21.4 ps                    +21.4 ps
Hold WNS at FF      +9.1 ps                     +9.1 ps
=================== =========================== ===========================

Static IR drop at TT reads 7.6 mV (1.09%) on VDD and 6.8 mV (0.97%) on VSS,
fed at the 154 points of each net in ``signoff/mfit.toml``. Sign-off's own
power figure for the workload is 77.4 mW, SRAMs included as their
abstracts state. The DRC deck ran on 80 of the die's 400 windows, drawn by
its seed, and set aside 44,513 markers in 14 rules that stock blocks break
too; the other 320 windows were not run. The run's main figures were then
recorded in ``runs/signoff.csv`` by a second whole run with ``--record``
on a clean checkout of commit f49b0f6, whose layout is the same (the
commits between change checks and documents only). It ended:

.. code-block:: text

   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mfit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
