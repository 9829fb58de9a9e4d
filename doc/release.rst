MFIT release 1.0
================

Release 1.0 of the ``mfit`` macro is the layout of run 7, built from the
frozen RTL by ``make gds`` and signed off by the installed sign-off command.
The README gives the commit of the release, its sign-off runs and the
targets table.

Views
-----

The text views are committed in ``views/`` and sign-off holds them equal to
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
``mfit.lef``      held by sign-off's rebuilt check                                     ``views/``
``mfit_pins.txt`` held by sign-off's rebuilt check                                     ``views/``
``mfit_*.sdc``    held by sign-off's rebuilt check (both modes)                        ``views/``
``mfit_*_*.lib``  held by sign-off's rebuilt check (both modes, SS, FF and TT)         ``views/``
================= ==================================================================== ==========

Two builds from clean checkouts with the pinned thread counts, of commit
329b3d6 and of commit db89197 (the same layout inputs), gave the same
netlist, SPEF and text views byte for byte. Their GDS files differed only in
the dates of the library header, which the merge now writes as zero, and
the GDS merged again from either build's DEF has the digest above.

Known limits
------------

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
