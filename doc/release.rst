MFIT releases
=============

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
- DRC ran on 228 of the die's 400 windows: the release run's draw and four
  more (run 13), each with no marker in a judged rule. The markers of rules
  that stock blocks also break are not judged, and 172 windows were not
  run.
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
