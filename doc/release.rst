MFIT releases
=============

Each release is a commit of this repository. The head builds two
configurations: release 1.4.1, the three-lane derivative at 1.11 GHz
(``make CONFIG=mfit_3lane views``), and release 1.3.1, the 1.25 GHz grade
with gated SRAM clocks (``make views``). Releases 1.0 to 1.4 build from
their own release commits with the installed tools.
Check one out in a worktree of its own and build it there:

.. code-block:: text

   git worktree add ../mfit-1.1 b721eb8
   cd ../mfit-1.1
   make eco-views          # release 1.1: the 1.0 layout, then the ECO on it

For release 1.0 use commit 4a3da4c and ``make views``, for release 1.2
commit 543964b and ``make views``, for release 1.3 commit 9fa14c3 and
``make views``, and for release 1.4 commit a6daea5 and ``make CONFIG=mfit_3lane
views``. Each build writes ``SHA256SUMS`` into
its views folder (``build/mfit_eco/views/``, ``build/mfit/views/`` and
``build/mfit_1g25/views/``), to compare with the tables below. Run 14 of
the run records rebuilt releases 1.0 and 1.1 this way, from fresh clones,
with every digest and text view equal, and run 19 rebuilt release 1.2's
GDS and netlist with their digests equal.

Sign-off of those commits is not run again. Its lock check compares a
checkout with today's lock, which holds the derivative's limits of release
1.4 beside the grade's, so on an older commit ``signoff lock`` fails on
the limits files and ``tb/pending``, and on 1.0 and 1.1
on ``tb/mfit_tb.sv`` too. Their sign-off records are runs 10, 12 and 18.

Releases 1.3.1 and 1.4.1
------------------------

Releases 1.3.1 and 1.4.1 of the ``mfit`` macro are new layouts of the
grade of release 1.3 and of the derivative of release 1.4, built from one
commit of the mainline RTL with two repairs of the register block:

- An access that is open when both resets are asserted is dropped. The
  register side clears its request only at the third reg_clk edge after
  reg_rst_n falls, so with both resets at their minimums the core could
  leave its reset first and carry out a request that the register side had
  held, or powered up with, before the reset. The core now also
  synchronizes reg_rst_n and takes no request while it is low.
- STATUS[1] reads 1 in the cycle in which a frame opens, which it missed
  because the fit turns busy one edge later.

Function, outline, pins, pin order, latencies and limits are otherwise
those of releases 1.3 and 1.4. Each layout is a new run of the flow on the
same floorplan, in which both global placements keep 8 sites free on each
side of every clock gate for the root buffer that the tree stage puts
beside it (run 25 of the run records). The flow has no script or patch of
an ECO that only an earlier layout needs.

The text views are committed in ``views/1.3.1/`` and ``views/1.4.1/``. The
LEF and pin-order files equal those of releases 1.3 and 1.4 byte for byte.
The GDS, the final netlist and the SPEF files stay in the build folders,
with these digests in ``SHA256SUMS``:

================= ==================================================================== ====================================================================
File              1.3.1 (``build/mfit_1g25/views/``)                                   1.4.1 (``build/mfit_3lane/views/``)
================= ==================================================================== ====================================================================
``mfit.gds``      ``eaf4a959807dbf4178b396cab8c1bde85b30f52f578447ae91ab6c0789234fd4`` ``7c82d16068acdbfe500f7a7c3da4702735e2187150d0daf18650bc19e6f79951``
``mfit.v``        ``e111b6518060ee1001dae214110088479d214dca42abfdf7d5189d5eb6eacc89`` ``2f88aaf6d9f9991f9810da02ddf708f5da34153c8e31ff23944c386d71f9eee6``
``mfit_SS.spef``  ``fcbdd2792c519115b95e870769cb3fe4727f85cefa149306cfdf0d66f78ae516`` ``451c223655731eb991066f2429eaeeda5ba5ba7f7ac1237c8f940b1f617df384``
``mfit_FF.spef``  the same as ``mfit_SS.spef``                                         the same as ``mfit_SS.spef``
``mfit_TT.spef``  the same as ``mfit_SS.spef``                                         the same as ``mfit_SS.spef``
================= ==================================================================== ====================================================================

The whole sign-off with ``--record`` of run 25, on the working tree of
commit 148ea3c with the head's layout inputs, ended in SIGNOFF PASS for
both configurations (29 passed each), and every project check of both
passed. A clean checkout of commit fce0dd4, which has the same layout
inputs, passed CI (15 of 15, with an empty home) and built these digests
and the committed text views byte for byte with ``make views`` for both
configurations.

Known limits of releases 1.3.1 and 1.4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The release runs on clean checkouts, ``make signoff`` and ``signoff run
  signoff/NAME.toml --release`` for each configuration, have not been run
  for these releases.
- Sign-off's drc check ran three draws of each layout (172 of the grade's
  400 windows, 203 of the derivative's 459), each with no marker in a
  judged rule, and the project's script ran the deck on every other window
  (run 25). In the derivative every marker there lies in a rule that
  sign-off names stock. In the grade 110 GATE.S.1 markers lie in 5 windows
  that no draw reached, in a rule that sign-off named stock on releases 1.1
  to 1.4 but not in the draws of 1.3.1, so those windows are open.
- The paths from ``scan_en`` are timed in neither mode. ``make
  scan-enable`` reports that ``scan_en`` must be stable 1.34 ns before a
  clk edge in release 1.3.1 and 1.22 ns in release 1.4.1.
- The derivative's SRAM clock lead leaves the register clock arrivals at
  SS spread over 47.3 ps, with the SRAMs 17 ps ahead of their drivers to
  3 ps behind them.
- The other limits of release 1.4 below hold for 1.4.1, and those of
  release 1.3 for 1.3.1.

Release 1.4
-----------

Release 1.4 of the ``mfit`` macro is the three-lane derivative: the
mainline RTL at LANES = 3, closed at 1.11 GHz (900 ps at SS) in an outline
of its own, 265.680 x 166.320 um, and signed off by
``signoff/mfit_3lane.toml`` against the derivative's limits. Its function,
ports, pin names and pin order are those of release 1.3, and it takes a
tile row in at most 1,200 cycles where the grade takes 1,800. You build it
with ``make CONFIG=mfit_3lane views`` into ``build/mfit_3lane/``. The
specification's section *Three-lane derivative* has the plan, and runs 21
to 23 of the run records the first synthesis, the first layout and the
closure.

The text views are committed in ``views/1.4/``. The GDS, the final netlist
and the SPEF files stay in the build folder (``build/mfit_3lane/views/``),
with these digests in ``SHA256SUMS``:

================= ==================================================================== ==========
File              SHA-256                                                              Committed
================= ==================================================================== ==========
``mfit.gds``      ``bea11f7444beec89f3e9a62686c3bcb0b9c723c3ee3658513f5c4259a4b89600`` no
``mfit.v``        ``3b286a7c1d315bc2b028818fe59c28f44002077b8b209a46e574cb513cda8158`` no
``mfit_SS.spef``  ``4bf6adf8096c98e6e9be813cb99492d755ee8714901811c6e358c2122c730109`` no
``mfit_FF.spef``  the same as ``mfit_SS.spef``                                         no
``mfit_TT.spef``  the same as ``mfit_SS.spef``                                         no
``mfit.lef``      the derivative's outline, held by sign-off's rebuilt check           ``views/1.4/``
``mfit_pins.txt`` release 1.3's pin names and order, held by sign-off's rebuilt check  ``views/1.4/``
``mfit_*.sdc``    held by sign-off's rebuilt check (both modes)                        ``views/1.4/``
``mfit_*_*.lib``  held by sign-off's rebuilt check (both modes, SS, FF and TT)         ``views/1.4/``
================= ==================================================================== ==========

Release 1.4 is commit a6daea5. Clean checkouts of it, one for ``make
signoff`` and one for ``signoff run signoff/mfit_3lane.toml --release``,
run one at a time (run 24), built these digests and the committed text
views byte for byte, and both ended in SIGNOFF PASS, with every project
check of both configurations passed in ``make signoff``; the same ``make
signoff`` built release 1.3's digests for the grade and signed it off
again. The whole sign-off with ``--record`` of run 23, on a working tree
with the same layout inputs, had written the figures that the release run
repeated. The deck has run on all 459 DRC windows of the release GDS, 207
in sign-off's draws and 252 in the project's window script (run 24).

Known limits of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The derivative's cell is named ``mfit``, as the grade's is. A chip that
  holds both must rename one of them in every view (GDS top cell, LEF
  macro, Liberty cell, netlist module), which the project does not deliver.
- The SRAMs are clocked up to 24 ps ahead of the registers that drive them
  at SS and level with them at FF. The gates load the upper tree nets that
  they share, which spreads the register clock arrivals from 26.8 to
  39.3 ps at SS and costs 3.6 ps of setup at sign-off (run 22).
- The power figures rest on the SRAMs' typical-only abstracts, and the
  whole block's idle and preview ratios are estimates. With the limits'
  fixed 23.0 mW of SRAM power counted they would be 30.51% and 44.58%, which
  is not judged.
- The bench's row period at three lanes depends on where the groups of
  three rows fall in the frame: the workload reads 1,112.6 cycles a row,
  and other frame heights would read up to about 1,129 (3,386 against
  3,600). The lanes wait for the solve below about 181 columns.
- The paths from ``scan_en`` are timed in neither mode. ``make
  scan-enable`` reports that ``scan_en`` must be stable 1.47 ns before a clk
  edge, so it must change only while the clocks are stopped or slow.
- The limits of releases 1.2 and 1.3 on the SRAM models, glitch power, the
  kappa[2] and kappa[5] checks and the timing models' crossing bounds hold
  for 1.4 as well.

Release 1.3
-----------

Release 1.3 of the ``mfit`` macro is the 1.25 GHz grade of release 1.2 with
the clock of each SRAM gated by its accesses, signed off by
``signoff/mfit_1g25.toml`` against the grade's limits with the new power
limit of 67.0 mW. Function, outline, pins, pin order and latencies are
those of release 1.2. It is a new layout of the same floorplan: synthesis
keeps the ten new clock gates, and the clock-tree stage places each beside
its macro. The specification's section *Memory clock gating* has the plan,
and run 19 of the run records the closure.

The text views are committed in ``views/1.3/``. The LEF and the pin order
equal those of every earlier release byte for byte (``diff
views/1.2/mfit.lef views/1.3/mfit.lef`` prints nothing). The GDS, the final
netlist and the SPEF files stay in the build folder
(``build/mfit_1g25/views/``), with these digests in ``SHA256SUMS``:

================= ==================================================================== ==========
File              SHA-256                                                              Committed
================= ==================================================================== ==========
``mfit.gds``      ``85033d6831539c9abc0e659c455d00fb25bed95d294c97b3c0ebee181e5145cf`` no
``mfit.v``        ``1fa8eff416feab9ba769a5a8ad8dca2e9b74980f95d0b1bc909a23cadcbb079e`` no
``mfit_SS.spef``  ``e515a638c235f45a366169cc03d603fb07bfc9921482b4c8565f4e34c4934f5d`` no
``mfit_FF.spef``  the same as ``mfit_SS.spef``                                         no
``mfit_TT.spef``  the same as ``mfit_SS.spef``                                         no
``mfit.lef``      the same as every earlier release, held by the rebuilt check         ``views/1.3/``
``mfit_pins.txt`` the same as every earlier release, held by the rebuilt check         ``views/1.3/``
``mfit_*.sdc``    held by sign-off's rebuilt check (both modes)                        ``views/1.3/``
``mfit_*_*.lib``  held by sign-off's rebuilt check (both modes, SS, FF and TT)         ``views/1.3/``
================= ==================================================================== ==========

Release 1.3 is commit 9fa14c3. Two clean checkouts of it, for ``make
signoff`` and for ``signoff run signoff/mfit_1g25.toml --release`` (run
20), built these digests and the committed text views byte for byte, and
both ended in SIGNOFF PASS, with every project check passed in ``make
signoff``. The whole sign-off with ``--record`` of run 19, on a working tree
with the same layout inputs, had written the figures that the release run
repeated. The deck has run on all 400 DRC windows of the release GDS (run
20).

Known limits of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off's power figure of 59.13 mW rests on the SRAMs' typical-only
  abstracts and includes the fixed 25.88 mW that the limits add for the IR
  analysis. It holds for the workload's mix of windows: at sustained full
  load the block draws about 82.6 mW.
- The whole block's idle and preview ratios (9.05% and 28.99%) count the
  SRAMs' edge-counted estimate; with the fixed SRAM power they would be
  37.55% and 51.24%, which is not judged.
- The ring banks are clocked 30 to 36 ps after the registers around them.
  Hold into them is padded at FF, and the SRAM write paths keep +56.1 ps at
  SS, against +88.8 ps in release 1.2.
- The paths from ``scan_en`` to the clock gates' test enables are timed in
  neither mode; the scan shift simulation shows every SRAM clocked on every
  shift edge.
- Sign-off's drc check ran on three draws of the die's windows (174
  windows), each with no marker in a judged rule; the other 226 windows
  rest on the project's own script (run 20), which checks no spacing
  between an SRAM pin and a wire.
- The limits of release 1.2 below on the lanes' wait, the SRAM models,
  glitch power, the kappa[2] and kappa[5] checks and the timing models'
  crossing bounds hold for 1.3 as well.

Release 1.2
-----------

Release 1.2 of the ``mfit`` macro is the 1.25 GHz grade: the function of
release 1.1 closed at 800 ps in the same outline, with the same pins and pin
order, built by ``make views`` from the mainline and signed off by
``signoff/mfit_1g25.toml`` against the grade's locked limits. It is a new
layout of the 1.0 floorplan, not an ECO, and adds no pipeline stage, so its
latencies in cycles are those of release 1.1. The specification's section
*1.25 GHz grade* has the plan, and runs 15 and 16 of the run records the
closure.

The text views are committed in ``views/1.2/``. The LEF and the pin order
equal release 1.1's byte for byte (``diff views/mfit.lef views/1.2/mfit.lef``
prints nothing). The GDS, the final netlist and the SPEF files stay in the
build folder (``build/mfit_1g25/views/``), with these digests in
``SHA256SUMS``:

================= ==================================================================== ==========
File              SHA-256                                                              Committed
================= ==================================================================== ==========
``mfit.gds``      ``5dd793bfe3b7e8ecbf3bbb2277a68657d4058813912b7fa872f100dee40614c6`` no
``mfit.v``        ``2d881dde7bff23f7a63ae87de74e8fddfc74ebd154df0ed8ba75a6553d531d8c`` no
``mfit_SS.spef``  ``0a5ff708519434632e5fc7fb219b8c3046414e6fa6558ad86cfc4db0c5d5f270`` no
``mfit_FF.spef``  the same as ``mfit_SS.spef``                                         no
``mfit_TT.spef``  the same as ``mfit_SS.spef``                                         no
``mfit.lef``      the same as release 1.1, held by sign-off's rebuilt check            ``views/1.2/``
``mfit_pins.txt`` the same as release 1.1, held by sign-off's rebuilt check            ``views/1.2/``
``mfit_*.sdc``    held by sign-off's rebuilt check (both modes)                        ``views/1.2/``
``mfit_*_*.lib``  held by sign-off's rebuilt check (both modes, SS, FF and TT)         ``views/1.2/``
================= ==================================================================== ==========

Release 1.2 is commit 543964b. Two clean checkouts of it, for ``make
signoff`` and for ``signoff run signoff/mfit_1g25.toml --release`` (run
18), built these digests and the committed text views byte for byte, and
both ended in SIGNOFF PASS, with every project check passed in ``make
signoff``. The whole sign-off with ``--record`` of run 16, on a working tree
with the same layout inputs, had written the figures that the release run
repeated.

Known limits of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Setup at SS has +11.4 ps, less than release 1.1's +17.7 ps, and 22.7% of
  the cells are SLVT (12.5% in 1.1), within the limit of 28%.
- Hold at FF is +8.2 ps in both modes. The clk inputs are repaired against
  the register that sign-off takes as their reference at FF, which the flow
  finds by the same rule; a change of that rule in sign-off would need the
  repair to follow.
- Sign-off's drc check ran on three draws of the die's 400 windows (175
  windows), each with no marker in a judged rule. Its draw favours windows
  with more signal wires, so covering all 400 by seeds is out of reach
  (run 14). The project's own script ran the flow's deck on the other 225
  windows with no marker outside the stock rules (run 17), and it checks no
  spacing between an SRAM pin and a wire.
- At two lanes the lanes wait for the solve below about 240 columns.
- The limits of release 1.0 and 1.1 below that concern the SRAM models,
  glitch power, the kappa[2] and kappa[5] checks and the timing models'
  crossing bounds hold for 1.2 as well.


Release 1.1
-----------

Release 1.1 of the ``mfit`` macro adds the bound of step 3 of the solve
(the specification's section on degenerate windows), so that every solve
whose matrix is singular is degenerate and its row falls back. It is an ECO
on the finished layout of release 1.0: ``make eco-layout`` applies
``eco/solver_bound.patch`` to a copy of the sources, synthesizes it with the
1.0 settings and changes the 1.0 database only where the patched netlist
needs it. Pins, pin order, outline and clock tree are those of 1.0, apart
from the new clock gates and flip-flops of the solver's bank and their
clock buffers. The configuration ``signoff/mfit_eco.toml`` signs it off
against the locked limits.

The text views of release 1.1 are committed at the top of ``views/``. The
GDS, the final netlist and the SPEF files stay in the build folder
(``build/mfit_eco/views/``), with these digests in ``SHA256SUMS``:

================= ==================================================================== ==========
File              SHA-256                                                              Committed
================= ==================================================================== ==========
``mfit.gds``      ``658662f425b98225f11d6cbc458a2b999ac5f694ec4892d771bf465167e27f23`` no
``mfit.v``        ``74c0d89aa76c920a9488babc94db286e838700aefa39f0825345f30608887305`` no
``mfit_SS.spef``  ``2f03c8eeee5888e520cec549d2422be81d4c0241715b7ad8e8e52cf40393aa62`` no
``mfit_FF.spef``  the same as ``mfit_SS.spef``                                         no
``mfit_TT.spef``  the same as ``mfit_SS.spef``                                         no
``mfit.lef``      the same as release 1.0, held by sign-off's rebuilt check            ``views/``
``mfit_pins.txt`` the same as release 1.0, held by sign-off's rebuilt check            ``views/``
``mfit_*.sdc``    held by sign-off's rebuilt check (both modes)                        ``views/``
``mfit_*_*.lib``  held by sign-off's rebuilt check (both modes, SS, FF and TT)         ``views/``
================= ==================================================================== ==========

Release 1.1 is commit b721eb8. Two clean checkouts of it, for ``make
signoff`` and for ``signoff run signoff/mfit_eco.toml --release`` (run 12),
built these digests and the committed text views byte for byte, as did the
working tree that the whole sign-off run of run 11 read and a clean
checkout of commit 7cea551 (the same layout inputs). Both clean checkouts
also built the release 1.0 digests below.

Known limits of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A solve whose scaled matrix has its smallest eigenvalue between the two
  bounds of the specification (singular, and 7.0e-5) may solve or fall back.
  Two adjacent usable columns beyond column 41, or up to about eight columns
  at the far edge, lie in that band.
- A row whose later passes narrow its weighted window into that band falls
  back where release 1.0 returned that pass's solve.
- The bound's checks of kappa[2] and kappa[5] never fire on a window whose
  pivots pass, in the test cases or in a search of about 8 million small
  windows, so no test shows that those two checks are there.
- The solve latency rose from 276 to 344 cycles. At two lanes the lanes now
  wait for the solve below about 229 columns (184 in release 1.0).
- Placement is not frozen: the repair of the copied cones resized 1.0 cells
  on the paths into them, and legalizing moved 518 of the 1.0 cells.
- Sign-off's DRC ran on 279 of the die's 400 windows: the release run's
  draw and eight more (runs 13 and 17), each with no marker in a judged
  rule. The project's own script ran the flow's deck on the other 121 with
  no marker outside the stock rules (run 17). The markers of rules that
  stock blocks also break are not judged.
- The limits of release 1.0 below that concern the SRAM models, glitch
  power and the timing models' crossing bounds hold for 1.1 as well.

Release 1.0
-----------

Release 1.0 of the ``mfit`` macro is the layout of run 7, built from the
frozen RTL by ``make gds`` and signed off by the installed sign-off command.
The README gives the commit of the release, its sign-off runs and the
targets table.

Views of release 1.0
~~~~~~~~~~~~~~~~~~~~

The text views are committed in ``views/1.0/`` and sign-off holds them equal to
the ones that the release run built. The GDS, the final netlist and the SPEF
files stay in the build folder, where ``make views`` writes them with their
SHA-256 digests into ``build/mfit/views/SHA256SUMS``:

================= ==================================================================== ==========
File              SHA-256                                                              Committed
================= ==================================================================== ==========
``mfit.gds``      ``c77c3f836a4ea8494ad715916600147e48b47c7b83b59b5c115cf23523c9b261`` no
``mfit.v``        ``ca76744e5a55db9c2a85fe5ad153a3d1e52c8788c56eca9e122e0324211f7dc0`` no
``mfit_SS.spef``  ``f49ebe884e6af21206e38bcce0f930f9301587bcb5033dee2c903607091d16ef`` no
``mfit_FF.spef``  the same as ``mfit_SS.spef``                                         no
``mfit_TT.spef``  the same as ``mfit_SS.spef``                                         no
``mfit.lef``      held by sign-off's rebuilt check                                     ``views/1.0/``
``mfit_pins.txt`` held by sign-off's rebuilt check                                     ``views/1.0/``
``mfit_*.sdc``    held by sign-off's rebuilt check (both modes)                        ``views/1.0/``
``mfit_*_*.lib``  held by sign-off's rebuilt check (both modes, SS, FF and TT)         ``views/1.0/``
================= ==================================================================== ==========

Two builds from clean checkouts with the pinned thread counts, of commit
329b3d6 and of commit db89197 (the same layout inputs), gave the same
netlist, SPEF and text views byte for byte. Their GDS files differed only in
the dates of the library header, which the merge now writes as zero, and
the GDS merged again from either build's DEF has the digest above.

Known limits of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The ten SRAMs are the kit's abstracts with a typical Liberty view only.
  Their timing at SS and FF is the typical view with a 10% derate, and their
  power is what the abstracts state, so every figure that rests on an SRAM
  is an estimate.
- The power figures come from an activity simulation without cell delays,
  so glitch power is left out.
- A tile window one column wide is not reliably degenerate in binary32 (see
  the specification's section on the solve), so its fallback can differ
  from the reference model's.
- DRC ran on the windows that sign-off draws (80 of the die's 400), and the
  markers of rules that stock blocks also break are not judged.
- The timing models leave out the bounds of the crossings between clk and
  reg_clk. Treat the two clocks as asynchronous at the top.
- The worst hold at FF is +3.5 ps, on ``scan_in[14]`` into a scan input,
  timed against the register that the SDC takes as the port's reference.
  Between registers the worst hold at FF is +8.1 ps.
