Design review
=============

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, and a second time later from the same documents.
Each row gives a failing case that the review showed, its severity, the fix
now in the specification and the bench run or layout run that covers it.
Bench runs are named by their ``+test`` value.

First review
------------

===== ============================================================ ======== ============================================================ ==========================
No.   Failing case                                                 Severity Fix                                                          Covered by
===== ============================================================ ======== ============================================================ ==========================
R1    The warper holds par_ready high. A registered copy of        high     par_ready drives the output register's load enable and the   every run (exact beat
      par_ready lets beat k stay on the port one more cycle, so             FIFO pop directly. About 480 ps remain inside after the      compare), ``stalls``
      it is taken twice.                                                    360 ps budget.
R2    Two lanes, 120 columns, four passes. With one solver         high     One problem context for each row in flight, sharing two FMA  ``geometry`` (120-column
      context the other row's solve waits, and latency reaches              pipelines. Three rows in flight at three lanes.              frame, param_latency),
      540 cycles. At three lanes the row period is 1,440 cycles                                                                          lane scaling script
      against 1,200.
R3    The band below the ring was 42 um tall and too small for     high     Three columns, the lanes and accumulator side by side over   first placement, density
      the lanes, accumulator and solver, and each lane's product            the full height, region table redone from the first          by region in the run
      bits crossed a 42 um boundary.                                        synthesis.                                                   record
R4    Software rewrites the table during a frame, and a frame      high     Staging registers take effect only through a commit, the     ``registers``
      start inside the rewrite copies half old, half new.                   copy at frame start clears the pending bit, and staging
                                                                            writes while pending are refused with a sticky error.
R5    Back-to-back frames: frame N+1 starts, flips the bank and    high     The interpolator latches its own frame context, and a new    ``frames`` (different
      the geometry, and the last beats of frame N read the wrong            frame waits until every beat of the frame two back has left. heights, long par_ready
      bank.                                                                                                                              stall across the boundary)
R6    The registers say 192 rows, the matcher sends 191, and the   high     sof is authoritative. A short frame is closed with unusable  ``frames``
      block takes the next frame's first row as row 191.                    fill tiles, and tiles outside a frame are dropped and
                                                                            counted.
R7    A core reset clears the read-data register while the         medium   The read-data holding register has no reset. A read whose    ``resets_core``
      register side is sampling it.                                         done was seen completes with its data, and an open access
                                                                            is carried out after the reset.
R8    rst_n falls mid-cycle while vec_valid is high, vec_ready     medium   vec_ready, par_valid and reg_ack are forced low by their     ``resets_core``,
      stays high to the edge and the tile is lost in reset.                 domain's reset. See also S3.                                 ``resets_reg``,
                                                                                                                                         ``resets_both``
R9    Prior disabled, pass 1 succeeds, pass 2 is degenerate. The   medium   One rule: a degenerate pass keeps its reference set, and     ``degenerate``
      plan kept pass 1's set in one place and zeros in another.             the fallback flag is set when the last pass was degenerate.
R10   A frame of one row makes every fit degenerate.               low      Committed geometry is at least 2 x 2. A 1 x 1 commit is       ``geometry``
                                                                            refused.
===== ============================================================ ======== ============================================================ ==========================

Second review
-------------

===== ============================================================ ======== ============================================================ ==========================
No.   Failing case                                                 Severity Fix                                                          Covered by
===== ============================================================ ======== ============================================================ ==========================
S1    Prior enabled and the table ends in zeros. A still frame is  high     The fallback flag is stored with each row's parameters, and  ``degenerate``
      followed by a pan beyond the table. Pass 1 weights every              a flagged row gives no prior, so the next frame's pass 1
      tile to zero, the row keeps the old prior and stores it               uses unit weights.
      again, so the row reports no motion for as long as the pan
      lasts.
S2    With an exact motion of one pixel per tile row, clamping     medium   Each beat's parameters are measured with y = 0 at its own    ``degenerate`` (exact
      the parameters beyond the first and last row centres gives            pixel row, and beyond the first and last centres a0 and a3   affine motion)
      an error of 0.47 pixel, and the y origin of a beat was not            are extended along the row slope instead of clamped.
      defined.
S3    Gating vec_ready and par_valid by the raw reset puts an      medium   Reset assertion is synchronized too. The synchronizer's flop ``resets_core``,
      untimed edge on the synchronous links, inside the                     output clears the domain and gates the handshake outputs as  timing sign-off
      neighbours' setup window.                                             timed paths.
S4    The warper stalls for about a frame, and the event that      high     A new frame waits until the interpolator has latched the     ``frames``
      lets frame N+1 start also lets the interpolator latch frame           current frame's context, not only until it has sent the
      N, so it can latch N+1's bank and height.                             frame before.
S5    The last frame of a burst is one tile short. Its eof only    medium   An early eof closes the frame with unusable fill tiles, as   ``frames``
      sets an error, and the frame's last rows never finish                 an early sof does, and the error is still counted.
      until the next burst.
===== ============================================================ ======== ============================================================ ==========================

The reviews also recomputed, and found consistent, the 56-bit bound on the
sums, the two-lane row period, the ring capacity, the pin counts on both
edges, the accumulate loop against the 900 ps period and the SRAM read path.
Power ratios and IR drop were not recomputed.

Release 1.1 review
------------------

The plan of release 1.1 (step 3 of the solve, the section on degenerate
windows and the ECO) was reviewed in the same way, by a reviewer who saw
only the requirements, the change's requirements and the plan.

===== ============================================================ ======== ============================================================ ==========================
No.   Failing case                                                 Severity Fix                                                          Covered by
===== ============================================================ ======== ============================================================ ==========================
E1    No prior, one full row of strong tiles with dx = 1000 and    medium   The rule that every later pass is degenerate now holds only  ``singular``
      six weak tiles at columns 0 to 2. Pass 1 fails the bound              with a prior or from pass 2 on. After a degenerate pass 1
      (kappa 17,470), pass 2 weights against zeros, keeps only the          without a prior, pass 2 can solve, and the flag follows pass
      weak tiles and solves, so the row retires with the flag               P alone.
      clear, against the plan's claim.
E2    Two passes. Strong tiles at columns 254 and 255 and weak     medium   The two properties are stated for each solve on the matrix   ``singular``
      outliers elsewhere (lambda 0.0052 for pass 1). Pass 2 keeps           of its own pass, and the specification says that a row whose
      only the two columns (lambda 1.9e-6) and fails the bound, so          weighted window narrows can now fall back where 1.0 returned
      the row falls back where 1.0 returned the strip's motion.             that pass's solve.
E3    Column 127 only, two-row edge window. The 1.0 model solves   medium   Step 3 and the section on degenerate windows are scoped to   both sign-off
      it and the new text makes it degenerate, while the plan says          release 1.1, release 1.0's rule is stated, the model rule    configurations
      that the model is right and that a later RTL change is                applies to each release's own model, and the RTL freeze
      rebuilt through the whole flow.                                       section names the ECO as the exception.
E4    The ECO plan named none of the project's checks on the ECO   medium   The Release 1.1 section lists the configuration and every    `make signoff`` (project
      layout, nor the sign-off configuration's synthesized                  ` project check on the ECO layout, scan shift through all 16 checks on the ECO layout)
      netlist, modes and exceptions. Chains that gain scan flops            chains included.
      may change polarity.
E5    The scan_in[14] hold repair, the re-stitched scan inputs and medium   The fill is removed before the patch and placed again. The   ECO sign-off, frozen check
      the fill are work outside the solver that the frozen table            frozen table lists the new clock-tree cells with a reason,   and goals
      did not allow for. With the fill in place and every 1.0 cell          delay cells at the scan input are new cells, and re-
      locked, no site is free for a new cell.                               stitching changes connections, which the table does not
                                                                            hold.
E6    The goals bounded moves outside the solver only, although    low      The goals bound every moved 1.0 cell (1,500). Placement is   ECO sign-off, goals
      the place stage locks every 1.0 cell.                                 not frozen, because the setup repair of the copied cones
                                                                            resizes 1.0 cells, and the plan says so.
E7    The written steps give 134 operations for 1.0 and 84 for     low      The latency paragraph counts the generated program (128 and  latency unit bench, bench
      step 3, and a chain of 58 operations, which does not give             90 operations, the halving and first square folded into the  ``param_latency``
      269 cycles. The plan compared with the 384-cycle pass alone.          read stage), with its scheduled cycles at one, two and three
                                                                            problems and the measured latency.
E8    96 columns at two lanes: a pair of passes goes from 420 to   low      The throughput paragraph says below how many columns the     ``geometry``
      500 cycles, because the solve and not the pass sets the rate          lanes wait, for both releases.
      below about 149 columns.
E9    Two adjacent columns stay above 7.0e-5 up to c = 41, the     low      Figures corrected.                                           none
      last 12 columns give 9.57e-5, and the largest rsqrt error is
      5.18 u.
E10   The proof called g exact, although it carries up to 5 - i    low      The wording says which roundings the 25 u covers, and that   none
      roundings, and left out flushed subnormals and a zero                 the pivot test makes every diagonal entry positive.
      diagonal.
E11   T[i] also names the weight table, and B, S, x and y name     low      The bound is kappa[i] and the matrices of the proof are Ms   none
      other quantities.                                                     and Mp.
===== ============================================================ ======== ============================================================ ==========================

The review recomputed, and found consistent, every constant of the error
bound, both properties' arguments, and found no counterexample in about
12,000 singular windows of seven families (smallest max kappa 2.26e6) and
51,000 windows with lambda at least 7.0e-5 (largest max kappa 7,689). It did
not see the RTL, the program or the layout.

Review of the 1.25 GHz grade
----------------------------

The plan of the 1.25 GHz grade (the specification's section of that name)
was reviewed by a reviewer with no part in it, who saw only the
requirements, the grade's limits and the specification. The review worked
the cases below with numbers from the plan and from release 1.0's run
records in the plan. Rows G10 to G14 were fixed in the text at once. The
others were answered by runs, whose figures are in runs 15 and 16 of the run
records.

===== ============================================================ ======== ============================================================ ==========================
No.   Failing case                                                 Severity Fix                                                          Covered by
===== ============================================================ ======== ============================================================ ==========================
G1    Setup is shown at placement with ideal clocks only. The      high     The grade was taken through the clock tree, routing and the  runs 15 and 16, sign-off
      lanes (+7.6 ps) and the solver (+11.3 ps) have less slack             ECO before release, and sign-off times it: +11.4 ps at SS.   slack
      than the 30 ps skew bound, and losing the smallest gap                The worst path of each group is in the release run.
      between placed and routed slack fails them.
G2    The vector-link input leaves 368 ps inside, from which the   high     Timed by sign-off against its reference register with        sign-off slack, worst
      clock's derate and skew are still taken. With the gap that            propagated clocks. The group's routed slack is in the        paths of the release run
      1.0 shows between placed and routed slack, it ends near               release run's table.
      -6.7 ps.
G3    No pipeline stage is added, and no decision point is set     medium   The rule is written: if the routed sign-off slack of the     runs 15 and 16
      for a routed miss. A lane stage costs 288 flops and no                lanes or the solver were below zero after the ECO, a lane
      throughput.                                                           stage would come first and an FMA stage second. The routed
                                                                            layout met 800 ps, so neither was added.
G4    The one-cycle accumulate loop has +31.7 ps placed, against   medium   The loop's routed slack at sign-off is in the release run's  worst paths of the release
      up to 30 ps of skew between the clusters of one sum.                  table. The loop cannot be pipelined.                         run
G5    Clock-gate enables are timed against an ideal gate clock at  medium   The gates' clock pins are early in the built tree, and       sign-off slack, worst
      placement.                                                            sign-off times the enables with propagated clocks.           paths of the release run
G6    The SRAM paths are unproven, the 10% SRAM derate is not      medium   The SDC derates the SRAMs by 10%, and every SRAM figure is   sign-off slack, release
      confirmed, and the SRAM figures are not marked as                     marked as an estimate in the run records and the README.     notes
      estimates.
G7    Hold repair repeats the approach that left scan_in[14] at    high     The ECO stage times the clk inputs against sign-off's        run 16, sign-off slack in
      +3.5 ps in 1.0, and the plan does not cover both modes or             fast-corner reference with 4 ps more in hand and repairs     both modes
      the port reference.                                                   hold with scan_en free to 8 ps. The first layout missed by
                                                                            6.2 ps on scan_in[14], and the repaired one holds +8.2 ps
                                                                            at FF in both modes.
G8    Static IR with SRAM power up 12.5% on the same grid is not   medium   Sign-off's IR check with the scaled SRAM power.              sign-off ir
      shown.
G9    Both power ratios are unproven at the faster clock, and      medium   The power windows are measured on the grade's final          power windows of run 16
      more SLVT cells raise idle power most.                                netlist at TT.
G10   The column count below which the lanes wait leaves out the   low      The round trip counts the ring read and the 15 lane stages:  ``geometry``
      lane pipeline: 1 + 15 + 344 = 360 cycles, about 240                   about 240 columns, 25 cycles to spare at 256.
      columns, not 229.
G11   Final utilization, the LEF's equality with 1.1 and the       low      Each is measured on the routed grade and recorded with the   runs 15 and 16
      reason for the added cells are claims about stages that had           run that made it.
      not run.
G12   The post-route repair is called an ECO stage, while the      low      The text names the flow's timing ECO stage (``make eco``).   none
      release section leaves the ECO stages of 1.1 at its commit.
G13   The interface document gives the clock as 900 ps only.       low      Both clocks are given.                                       none
G14   The lane count of the grade is not stated.                   low      LANES = 2, as in release 1.1.                                none
===== ============================================================ ======== ============================================================ ==========================

The review found consistent: the outline (36,578.30 um2 against 36,578.4),
the starting utilization within the floorplan check's band, the port
budgets left inside at 800 ps, the solve latency within 500 cycles, the row
period within 1,800 cycles, the SLVT share under 28%, the scaled SRAM power
and the ratio of the two clocks. It did not see the RTL, the scripts or the
layout.

Review of the memory clock gating
---------------------------------

The plan of release 1.3 (the specification's section *Memory clock gating*)
was reviewed by a reviewer with no part in it, from the requirements, the
limits and the plan, with the RTL, the clock-tree script and the first gated
layout to hand. The reviewer worked the cases of the plan: a ring bank's
enable against the gate's setup, read data after a read with the clock
stopped, a read and a write on one bank, hold at FF into the SRAM pins and
at the gates, the SRAM read and write paths with the new skew, the first
access after each reset, scan shift and capture, equivalence through the
gates, IR drop with the gates beside the macros, and the power goal against
the workload's access rate.

===== ============================================================ ======== ============================================================ ==========================
No.   Failing case                                                 Severity Fix                                                          Covered by
===== ============================================================ ======== ============================================================ ==========================
M1    The scan shift simulation cannot load the gated netlist:     medium   The shift simulation gives every clock-gate cell of the      ``make scan-shift``, run
      the tree stage swaps the SRAM gates to ICGx5 in SLVT, which           netlist the testbench's gate model, and its testbench        19
      has no simulation model there. Nothing else checks the                counts the clock edges at each SRAM: every SRAM must take
      gates' test enables, since sign-off's netlist checks and              one in every shift cycle. With one gate's test enable tied
      equivalence hold scan_en at 0.                                        low in a copy of the netlist, the check fails on that SRAM.
M2    The plan says the later SRAM clock helps the write paths.    low      The text gives sign-off's routed figures and says that the   sign-off slack, worst
      On the layout the tree stage pads hold into the late ring             padding costs more than the skew gives back. Every SRAM      paths of run 19
      banks, and the padded paths lose more at SS than the skew             path keeps more than four times the lanes' margin, so the
      gives: the worst SRAM write falls from +88.8 to +56.1                 gates stay level with the leaf buffers.
      ps, +50 ps, and the gate enables share the padded nets.
M3    The whole block's ratios leave out the limits' fixed SRAM    low      The plan defines both pairs of ratios. The cells' ratios     ``make power-windows``
      power. Counted, idle is 37.6% and preview 51.2% of full,              are the requirement's, the block's count the SRAMs'
      over 15% and 45%, and the plan does not say which                     edge-counted estimate, and the ratios with the fixed power
      definition the build judges.                                          are printed and not judged, with the reason.
M4    The expected-power table gives 8.25 and 3.39 mW while its    low      The table takes the power windows' figures (8.32, 1.29 and   ``make power-windows``
      text adds to 8.26 and 3.36. The difference is the energy              3.39 mW), and the text says that they include the data
      of the SRAMs' data pins.                                              pins' energy.
M5    The enable table names rd_row, which reaches only the        low      The table lists exactly the signals that enter each enable,  none
      address, and calls wr_valid a register, which is logic;               and the store skew is given as measured.
      the store banks are clocked 4.8 ps after their read-data
      registers, not within 3 ps.
M6    A sign-off run of the gated layout fails on the record,      low      The grade's figures are recorded again on the gated layout   the record run of run 19
      which still holds release 1.2's 89.34 mW.                             by a run with --record.
===== ============================================================ ======== ============================================================ ==========================

The review found no fault in the function or the timing. It found
consistent: every gate enable met at SS (worst +78.9 ps on the layout
tool's extraction, +84.0 ps at sign-off); no consumer uses SRAM read data
after the cycle that follows the read; a read and a write on one bank give
the winner's enable, as in release 1.2; every enable is low during each
reset and the first access after one opens its gate; hold at FF into the
SRAMs at +14.8 ps or more and at the gates at +76 ps or more; the gate
outputs' slew about 61 ps at SS; equivalence of the final netlist with
scan_en at 0; IR drop of 1.21% on VDD and 1.30% on VSS; the power goal met
with 7.87 mW to spare on the bench's workload; the SLVT share at 20.7% and
the gated-flop share at 96.6%. It did not simulate the resets, and the path
from scan_en to the gates' test enables is timed in neither mode, as for
every other clock gate.

Three-lane derivative
---------------------

The plan of release 1.4 (the specification's section *Three-lane
derivative*) was reviewed by a reviewer with no part in it, from the
requirements, the derivative's limits and the plan, with the RTL at three
lanes, the flow and the first two layouts to hand. The reviewer simulated
the RTL at three lanes with the locked testbench, a monitor beside it, a
solver bench and generated frames, and worked these cases: the accumulate
loop with three products into each sum at 900 ps; frames of 2 x 2 tiles with
four passes, 2 x 192 with one pass, 120 and 256 columns with three rows in
flight and the solve latency with three problems on the two FMA pipelines;
a frame change and back-to-back frames; par_ready held low with three rows
in flight; three lanes reading three ring banks while the input writes; the
third lane's product arrays over invalid and zero-weight tiles; crowding
under the north edge; IR drop of the larger die; both power ratios; and the
SRAM clocks led ahead of their registers.

===== ============================================================ ======== ============================================================ ==========================
No.   Failing case                                                 Severity Fix                                                          Covered by
===== ============================================================ ======== ============================================================ ==========================
T1    The 10 ps SRAM clock lead gives up setup margin to gain      medium   The lead stays, because it meets hold into the SRAM pins     sign-off slack and clocks
      margin on SRAM paths that did not need it. The register               without padding (694 hold buffers in front of SRAM pins      of both layouts, run 22;
      clock spread at SS rises from 26.8 to 39.3 ps, above the              fall to 52), and sign-off's cost is 3.6 ps of setup          ``make clock-report``
      tree's 30 ps bound, and the layout tool's setup slack falls           (+24.5 to +20.9 ps at SS) with hold at FF unchanged
      from +20.1 to +12.1 ps. The lead is aimed at SS, where hold           (+7.7 and +7.8 ps). The plan gives both corners: the SRAMs
      is not at stake: at FF the SRAMs come out level with their            are up to 24 ps ahead at SS and level at FF. Sign-off's
      drivers. The plan gives no FF figure and no gate-enable               clocks check passes on the led tree. The gate enables'
      slack.                                                                slack is in the worst-paths table of run 23.
T2    A pass at 256 columns is 258 cycles, not 256, and the        low      The plan gives 258 cycles a pass, a sustained period of      ``+test=workload``
      sustained period is 1,032 cycles a row. Rows retire in                1,032 cycles, and the bench's dependence on the frame        (row_cycles), lane
      groups of three, so the bench's 16-row figure (1,112.6)               height with its worst case, 3,386 against 3,600. The bench   scaling script
      depends on the frame height and could read up to about                is locked and keeps its 16-row measure.
      1,129 cycles.
T3    The plan quotes the workload's solve latency (344 cycles)    low      The plan quotes 380 cycles over the runs, the solver         ``+test=geometry``
      where the longest over the bench's runs is 380                        bench's 394, and says that the lanes wait below about 181    (param_latency 380),
      (``geometry``), and does not say below how many columns the           columns at three lanes, with the 120-column figure.          solver unit bench
      lanes wait at three lanes (about 181).
T4    The integration notes have nothing for the derivative: its   low      The integration notes give the derivative's die, pins,       ``views/1.4/mfit_pins.txt``
      die, 25 VSS and 24 VDD straps, 200 and 192 feed points and            straps, feed points, IR, power, scan chains, the cell name   against the notes
      pin spans. The floorplan text still says that the outline             and whether a chip can hold both blocks. The floorplan text
      is not fixed.                                                         is corrected.
T5    The IR feed points assume that the ISP's M8 straps line up   low      Sign-off's IR was run again with the M8 rows moved up        sign-off ir, run 23
      with the block's lower edge. The strap ends then run 15.2 um          10 um, and the integration notes give both figures.
      (VDD, top) and 18.9 um (VSS, bottom) from the nearest feed,
      as in the grade, but the plan gives no expected drop.
===== ============================================================ ======== ============================================================ ==========================

The review found no fault in the function or the timing, and no case that
calls for an RTL change. It found consistent: the accumulate loop is still
one 56-bit add, with the three products added a cycle earlier in the
pre-add; every frame case within 1,200 cycles a row and 500 cycles of
latency; back-to-back frames, including a generated burst of six frames of
different sizes, exact under the stall patterns; par_ready held low for up
to 6,000 cycles at frame boundaries with no overflow or lost beat; the
three lanes always reading three different ring banks, with the input
waiting at most two cycles in a row; the third lane's product stages loading
only on usable tiles with a weight; no gcell overflow under the north edge
with the pin-face bands; the power ratios of 6.81% and 24.6% for the cells
and 7.62% and 26.3% with the SRAMs' estimate; the BUILD register, the
resets, the 16 scan chains and the frozen outline.
