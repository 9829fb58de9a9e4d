MFIT specification
==================

MFIT fits a six-parameter affine motion model to every tile row of a frame of
block-matching vectors and streams per-pixel-row parameter sets to the warper.
It is one flat hard macro, ``mfit``, in the ASAP7 kit, in two speed grades
of one function, outline and pin order: 1.11 GHz (900 ps, releases 1.0 and
1.1) and 1.25 GHz (800 ps, release 1.2, section *1.25 GHz grade*, and release
1.3, which gates the SRAM clocks, section *Memory clock gating*). Release
1.4 is a derivative with three residual lanes at 1.11 GHz, in an outline of
its own, for a faster camera pipe (section *Three-lane derivative*). The ISP
instantiates it twice, once per camera pipe. Ports,
registers and the outcome of colliding requests are given in the interface
document (*MFIT interface*). This document gives the function, the number
formats, the timing budgets, the memories and the floorplan.

The reference model in ``model/`` is the executable form of the sections
*Number formats*, *Fit* and *Interpolation*, with step 3 of the solve that
release 1.1 added (section *Release 1.1*). Where this text and the model of a release disagree, the model is
wrong and is corrected.

Data flow
---------

You feed the block one tile vector a cycle over the vector link. The input
stage writes each tile into the tile ring, a ring of eight tile rows held in
eight 256x64 SRAMs. Once the rows around a tile row are in the ring, the pass
sequencer streams that row's fitting window through the residual lanes. Each
lane weights one tile a cycle and forms its 27 products. The accumulator sums
the products of all lanes into 27 exact 56-bit sums, and at the end of the
pass hands them to the solver. The solver returns six parameters, which the
lanes use to weight the next pass. After the last pass the row's parameters
are written to the parameter store. The interpolator reads the store and
sends 16 parameter sets for each tile row, one for each pixel row, over the
parameter link.

Number formats
--------------

Vector word
~~~~~~~~~~~

=========== ========== ===============================================
Bits        Field      Format
=========== ========== ===============================================
[14:0]      dx         two's complement, 1/16 pixel
[29:15]     dy         two's complement, 1/16 pixel
[39:30]     info_xx    unsigned
[49:40]     info_xy    two's complement
[59:50]     info_yy    unsigned
[60]        valid      tile carries a measurement
[61]        sof        first tile of a frame
[62]        eor        last tile of a tile row
[63]        eof        last tile of a frame
=========== ========== ===============================================

A tile is *usable* when valid is set and its information matrix is positive
semi-definite, that is info_xx * info_yy >= info_xy * info_xy, computed
exactly. An unusable tile contributes nothing to any sum.

In the rest of this document a displacement unit (du) is 1/16 pixel, the unit
of dx and dy.

Parameters
~~~~~~~~~~

The motion model of a tile row is::

    dx = a0 + a1 * x + a2 * y
    dy = a3 + a4 * x + a5 * y

where x is the tile column (0 to 255) and y is the tile-row offset from the
fitted row (-1, 0 or +1). Each parameter is a 20-bit two's complement field.

============ ====================== ========================================
Parameter    Unit of one LSB        Range
============ ====================== ========================================
a0, a3       2^-4 du (1/256 pixel)  +-2048 pixels
a1, a4       2^-12 du per column    +-128 du per column
a2, a5       2^-12 du per tile row  +-128 du per tile row
============ ====================== ========================================

A parameter set is 120 bits, a0 in bits [19:0] up to a5 in bits [119:100].

Weights and the weight table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile weight w is an unsigned integer from 0 to 4096, where 4096 is 1.0.
The weight table has 64 entries T[0] to T[63] of the same format. A write
to an entry stores the whole 32-bit word written, clamped to 4096, so a write
of 0x2001 stores 4096. After reset every entry is 4096.

Fit
---

Windows and passes
~~~~~~~~~~~~~~~~~~

Tile row r of a frame with R rows and C columns is fitted over the window of
rows max(r-1, 0) to min(r+1, R-1) and all C columns. Tiles are taken row by
row and, within a row, in column order. A tile at window row v gets y = v - r.

Each tile row gets P passes, where P (1 to 4) is the working pass count.
Every pass computes weights against a parameter set, the *reference set*:

- Pass 1 uses the prior when one exists (see below). Without a prior, pass 1
  gives every usable tile w = 4096 and its reference set is all zeros.
- Pass k > 1 uses the parameter set that pass k-1 left.

A pass ends with a solve. When the solve succeeds, its result is the set that
the pass leaves. When it is degenerate, the pass leaves its own reference set
unchanged. The row's final set is the set that pass P leaves, and the row's
fallback flag is set when pass P was degenerate.

A prior exists for row r when the prior enable bit of the working set is 1,
a frame has completed since reset, that frame had more than r rows, and row
r of that frame was stored with its fallback flag clear. The prior is then
that frame's final set of row r. A row whose fit failed therefore never seeds
the next frame, and a sudden change of motion is fitted again from unit
weights.

Residual weight
~~~~~~~~~~~~~~~

For a usable tile against reference set (a0 .. a5), in exact integer
arithmetic::

    px  = a0 * 256 + a1 * x + a2 * y            (units of 2^-12 du)
    py  = a3 * 256 + a4 * x + a5 * y
    rx  = dx * 4096 - px
    ry  = dy * 4096 - py
    ex  = sat16(floor((rx + 2048) / 4096))      (du)
    ey  = sat16(floor((ry + 2048) / 4096))
    d2  = info_xx * ex * ex + 2 * info_xy * ex * ey + info_yy * ey * ey
    v   = floor(d2 * wscale / 65536)

sat16 clips to -32768 to 32767. d2 is never negative for a usable tile.
wscale is the 16-bit working weight scale. Then::

    if v >= 16128:  w = T[63]
    else:           i = floor(v / 256), f = v mod 256
                    w = T[i] + floor(((T[i+1] - T[i]) * f + 128) / 256)

A pass with unit weights skips this and uses w = 4096.

Normal equations
~~~~~~~~~~~~~~~~

Let phi = (1, x, y) and let I be the information matrix ((info_xx, info_xy),
(info_xy, info_yy)). Number the parameters n = 0 to 5, with block b(n) = n / 3
(0 for a0 to a2, 1 for a3 to a5) and position p(n) = n mod 3. For every usable
tile with w > 0::

    M[m][n] += w * I[b(m)][b(n)] * phi[p(m)] * phi[p(n)]     for m <= n
    B[m]    += w * phi[p(m)] * (I[b(m)][0] * dx + I[b(m)][1] * dy)

The 27 sums are kept exactly. Their order, used everywhere in this document,
is the 21 entries M[m][n] with m <= n in row-major order (M[0][0], M[0][1],
.. M[0][5], M[1][1], .. M[5][5]), then B[0] to B[5].

Each product of one tile fits 40 bits (matrix) or 46 bits (right side),
sign included. The largest sum is bounded by the right side:
4096 * (1023 * 16384 + 512 * 16384) * 255 * 768 = 2.02e16 < 2^55, so a
56-bit two's complement sum holds every sum of a 768-tile window exactly.

Solve
~~~~~

The solver works in IEEE 754 binary32. Every operation is one of::

    fma(a, b, c)   a * b + c, rounded once
    mul(a, b)      fma(a, b, -0.0)
    neg(a)         sign flipped, exact

Every operation flushes a subnormal input to zero of the same sign, rounds to
nearest even as fmaf() does (including the subnormal range), and then
flushes a subnormal result to zero of the same sign. Infinities and NaNs
follow IEEE 754.

The solve runs these steps. The order of the operations that produce one
value is fixed; independent operations may run in any order.

1. Convert each of the 27 sums to binary32, rounding to nearest even.
   A[m][n] = A[n][m] = M[m][n] and z[m] = B[m].
2. For j = 0 to 5:

   a. d = A[j][j]. The solve is degenerate if d > 4096.0 is false
      (NaN included). Later values of a degenerate solve are not used.
   b. r[j] = rsqrt(d), defined below.
   c. For i = j+1 to 5: L[i][j] = mul(A[i][j], r[j]).
   d. z[j] = mul(z[j], r[j]).
   e. For i = j+1 to 5 and k = j+1 to i:
      A[i][k] = fma(neg(L[i][j]), L[k][j], A[i][k]).
      For i = j+1 to 5: z[i] = fma(neg(L[i][j]), z[j], z[i]).

3. From release 1.1 on, for i = 0 to 5, the bound kappa[i] on the scaled
   inverse:

   a. f = 1.0. For k = 0 to i-1: c = mul(r[i], L[i][k]) and
      f = fma(c, c, f).
   b. g = 1.0. For k = i+1 to 5: p = L[k][i]; for m = i+1 to k-1,
      p = fma(L[k][m], v[m], p); then v[k] = mul(neg(p), r[k]) and
      g = fma(v[k], v[k], g).
   c. kappa[i] = g for i = 0, f for i = 5, and mul(f, g) otherwise. The
      solve is degenerate if kappa[i] < 16384.0 is false (NaN included).

   Release 1.0 has no step 3, so its only degenerate test is the pivot test
   of step 2a.

4. For i = 5 down to 0: s = z[i]; for k = 5 down to i+1,
   s = fma(neg(L[k][i]), q[k], s); then q[i] = mul(s, r[i]).
5. Convert q[0] and q[3] with scale 16 and the others with scale 4096 to
   the parameter fields: the value q * scale is rounded to the nearest
   integer, ties to even, and clipped to -524288 to 524287. NaN gives 0.

Step 3 reads only L and r and writes nothing that steps 4 and 5 read, so the
parameters of a solve that is not degenerate do not depend on it.

rsqrt(d) for d > 0 takes a seed from a 64-entry table and refines it with two
Newton steps::

    h  = mul(d, 0.5)
    y0 = seed(d)
    t  = mul(y0, y0);  e = fma(neg(h), t, 1.5);  y1 = mul(y0, e)
    t  = mul(y1, y1);  e = fma(neg(h), t, 1.5);  y2 = mul(y1, e)
    rsqrt(d) = y2

For d = 1.f * 2^E with biased exponent field EB, let p = (EB - 127) mod 2
and let k be the five most significant bits of f. Entry 32p + k of the seed
table is the integer S = round(256 / sqrt((1 + (2k + 1) / 64) * 2^p)),
which lies in 128 to 254. The seed is S * 2^(-8 - (EB - 127 - p) / 2), an
exact binary32 value. The table is generated by the model and included by
the RTL.

Degenerate windows
~~~~~~~~~~~~~~~~~~

The pivot threshold 4096.0 equals one tile at weight 1.0 with unit
information. It catches a window with no usable tile and one whose tiles all
lie in one tile row, but not every window whose matrix is singular: in
binary32 the pivot that is zero in exact arithmetic is rounding noise, which
grows with the column number, so release 1.0 solves such a window and gives
it parameters that mean nothing. The bound kappa of step 3, added in release
1.1, catches every singular window. It is the diagonal of the inverse of the
matrix that the factor represents, scaled by the matrix diagonal.

Let D be the diagonal of M, Ms = D^-1/2 M D^-1/2 the scaled matrix (unit
diagonal, trace 6), lambda its smallest eigenvalue and u = 2^-24. The rule
has two properties, each for one solve and the matrix M of its own pass:

- Every solve whose M is singular in exact arithmetic is degenerate.
- The bound passes on every solve with lambda >= 7.0e-5. Such a solve is
  therefore degenerate exactly when its pivots fail, and gives the
  parameters that release 1.0 gives.

Between the two, a solve may succeed or be degenerate. For a sense of scale,
three tile rows of equal weight and information give lambda = 0.135 over all
256 columns, 0.0025 over columns 200 to 255, 9.6e-5 over the last 12 columns
and 1.9e-6 over the last two. Two adjacent columns c and c + 1 give lambda
above 7.0e-5 for c up to 41.

Passes 2 to P weight the tiles, so the window of a later pass can be much
narrower than that of pass 1. A row whose unit-weight window is well posed
can therefore reach a weighted window in the band or below it and retire
with the fallback flag set, where release 1.0 returned that pass's solve.
For example, with outliers spread over the frame and a clean strip in the
last two columns, pass 2 keeps only the strip, and release 1.1 keeps the
pass-1 set with the flag set.

The threshold follows from these error bounds, each in units of u:

- Each converted sum carries a relative error of at most 1. Because M is
  positive semi-definite, abs(M[m][n]) <= sqrt(M[m][m] * M[n][n]).
- The seed table and the two Newton steps give r^2 * d = 1 + e with
  abs(e) <= 5.2. This was found by running rsqrt on every fraction of both
  exponent parities (the result scales exactly with the exponent), where
  the largest abs(e) was 5.18.
- Take L[i][i] = 1 / r[i]. Each L[i][k] comes from at most four fma steps
  and one multiply, and each d from at most five fma steps, so L * L^T =
  M + E with abs(E[i][k]) <= 10.3 * sum over m of abs(L[i][m] * L[k][m]).
- Step 3b is the forward substitution of L * x = e_i with x[i] = r[i],
  scaled by 1 / r[i]. Its x solves (L + F) x = e_i exactly, with
  abs(F) <= 5.0 * abs(L). Without the roundings of the sum, the g of step 3b
  would be ((L + F) (L + F)^T)^-1 [i][i] / r[i]^2, and f * g would be
  (L * L^T)[i][i] * ((L + F) (L + F)^T)^-1 [i][i]. The roundings of f, g
  and their product add at most 14 to the error of kappa.

Together, the kappa[i] of step 3 equals D[i] * Mp^-1 [i][i] * (1 + t) with
abs(t) <= 25 u, where Mp = (L + F) (L + F)^T = M + E' (F depends on i) and
abs(E'[j][k]) <= 21.5 u * sqrt(D[j] D[k]). In scaled form Ms' = Ms + E'' with
abs(E''[j][k]) <= 21.5 u, so abs(z^T E'' z) <= 6 * 21.5 u = 129 u for every unit
vector z. Each D[i] is positive once the pivots pass, and L + F has a
positive diagonal, so Ms' is positive definite. A flushed subnormal changes
a term of f or g by less than 2^-126 and is left out.

Singular window: Ms z = 0 for a unit vector z, and some i has z[i]^2 >= 1/6.
For a positive definite Ms', Ms'^-1 [i][i] >= z[i]^2 / (z^T Ms' z), and
z^T Ms' z = z^T E'' z <= 129 u, so kappa[i] >= (1 - 25 u) * 2^24 / 774 >
21,600, above the threshold 16,384.

Well-posed window: Ms'^-1 [i][i] <= 1 / (lambda - 129 u), so kappa[i] <
16,384 whenever lambda > (1 + 25 u) / 16,384 + 129 u = 6.9e-5.

A degenerate pass leaves its reference set unchanged. With a prior, or from
pass 2 on, the next pass weights against that same set, meets the same
matrix and is degenerate too. Without a prior, pass 1 uses unit weights and
pass 2 weights against the all-zero set, so pass 2 can solve after a
degenerate pass 1. The fallback flag follows pass P alone.

Interpolation
-------------

Each tile row r gives 16 parameter beats, one for each pixel row
16r + p, p = 0 to 15. Every beat's parameters are measured with y = 0 at its
own pixel row, so the warper applies dx = a0 + a1 x and dy = a3 + a4 x at that
row. Let P[r] be the final set of row r and q = 2p - 15, the beat's offset from
the row's centre in 1/32 tile row.

- q < 0 and r > 0: neighbour n = r - 1, k = 32 + q.
  Each field is (P[n] * (32 - k) + P[r] * k) / 32.
- q > 0 and r < R - 1: neighbour n = r + 1, k = q.
  Each field is (P[r] * (32 - k) + P[n] * k) / 32.
- Otherwise (beyond the first or last row centre) a1, a2, a4 and a5 are those
  of P[r], and the offsets are extended along the row slope:
  a0 = (P[r].a0 * 8192 + P[r].a2 * q) / 8192 and
  a3 = (P[r].a3 * 8192 + P[r].a5 * q) / 8192.

Every division rounds to nearest, ties to even, and the result is clipped to
the 20-bit range. A beat carries the fallback flag of its own row, the first
flag on row 0 beat 0 and the last flag on row R-1 beat 15.

Frames
------

Start and geometry
~~~~~~~~~~~~~~~~~~

A frame starts when the block is enabled and a tile with sof is accepted.
At that moment a pending commit copies the staging registers into the working
set, so the frame's geometry (C columns, R rows), pass count, weight table,
weight scale and prior enable are fixed for its whole fit. Tiles fill the frame
in raster order: tile t of the frame goes to row t / C, column t mod C.

sof is authoritative. A tile with sof always starts a new frame. If the
current frame is still short of tiles, the input stage first fills its
remaining positions with unusable tiles, counts a short frame and then starts
the new one, so every tile row of the short frame still gives its 16 beats.
A tile with eof that arrives before the frame's last position closes the
frame in the same way, so the last frame of a burst finishes without another
sof. While the block is disabled, a tile with sof still closes an open frame
short in this way, and is then dropped and counted.

An eor flag on a tile that is not in column C-1, a missing eor in column C-1,
an eof flag on a tile that is not the frame's last, and a missing eof on the
last tile each set the flag error bit and count once, so a tile with both an
eor and an eof mismatch counts twice. Only tiles placed in a frame are
checked, so dropped tiles and the fill of a short frame are not. Tiles that
arrive while no frame is open, or while the block is disabled and no frame is
open, are accepted, dropped and counted.

New-frame wait
~~~~~~~~~~~~~~

A tile with sof waits at the link (vec_ready falls once the skid buffer is
full) until both of these hold:

- every row of the current frame has retired from the fit,
- the interpolator has latched the current frame's context, which it does
  only after it has sent the last beat of the frame before.

While the block is disabled, a tile with sof that finds no open frame is
dropped and counted like any tile outside a frame. CTRL[0] is read when the
input stage takes the sof from its skid buffer, so a sof that is still
waiting when you disable the block is dropped and counted, with the rest of
its frame. Disabling the block never stops a frame that is already open.

The new frame's fits write the parameter-store bank of the frame two back, and
the working set changes at its start. The second condition keeps both from
reaching a frame whose beats are still to be sent.

Throughput and latency
----------------------

A pass streams the window at LANES tiles a cycle. With C = 256 and two lanes,
an interior pass is 768 / 2 = 384 cycles, and four passes are 1,536 cycles a
row. The solver keeps one problem for each row in flight, and the rows in
flight (two, or three at LANES = 3) take turns on the lanes, so one row's
solve runs while the other rows' passes stream. With more than one pass, a row
waits for the other rows in flight to take their turns, so while the input
pauses inside a frame, rows whose windows are complete can wait for later
tiles before they retire and send their beats. The specification's row period
of 1,800 cycles at two lanes leaves 264 cycles a row for the lane pipeline,
the hand-over between passes and the parameter-store write. At LANES = 3 a
pass is 256 cycles and the row period scales to 1,200.

The solve latency is counted from the cycle in which a pass's last tile is
accumulated to the cycle in which the new parameter set is visible to the
lanes. Its bound is 500 cycles. Each solver context issues its generated
program in order. The program of release 1.1 holds 218 operations, the 128 of
release 1.0 (the halving of d and the first square of the seed are operand
transforms of the read stage) and 90 for step 3, 84 of them arithmetic and
6 checks. Step 3 has five bank registers to work in, the three of the
reciprocal square root and two more. The last write comes 337 cycles after
the first converted sum (269 in release 1.0), and up to 411 cycles with three
problems on the two pipelines at LANES = 3. The bench measures a solve latency
of 344 cycles (276 in release 1.0).

With two rows in flight the lanes wait whenever the round trip of a pass
exceeds the other row's pass of 3C / 2 cycles. The round trip is the ring
read, the 15 lane stages and the solve latency, 1 + 15 + 344 = 360 cycles,
so the lanes wait below about 240 columns (195 in release 1.0). At 256
columns 25 cycles remain, no lane waits in the frame's interior, and the
row period stays 1,536 cycles.

Timing budgets
--------------

The core clock is timed at the SS corner (0.63 V, 100 C) with 5% on-chip
variation on cells and nets, 10% on the SRAMs (their views are typical only),
27 ps of setup uncertainty and 10 ps of hold uncertainty. Port delays count
from the mean clock arrival at the registers.

=============================== ======== =========== =========== =======================================
Interface                       Outside  Left inside Left inside Consequence
                                         at 900 ps   at 800 ps
=============================== ======== =========== =========== =======================================
vec_valid, vec_data in          405 ps   468 ps      368 ps      registered on entry into the skid FIFO
vec_ready out                   405 ps   468 ps      368 ps      straight from a flop, through the reset
                                                                 gate and a buffer
par_valid, par_data out         360 ps   513 ps      413 ps      straight from flops
par_ready in                    360 ps   513 ps      413 ps      drives the load enable of the output
                                                                 register and the FIFO pop (about 130
                                                                 flops)
reg_* on reg_clk (5 ns)         2.0 ns   2.97 ns     2.97 ns     registered on both sides
=============================== ======== =========== =========== =======================================

The other functional ports (the scan ports with scan_en held low, and
rst_n) have half the core period outside, 450 ps at 900 ps and 400 ps at
800 ps.

The accumulate loop (a 56-bit add with clear) is one cycle. Every other long
path is pipelined in the RTL. The clock-domain crossing of the register port
carries only levels through two-flop synchronizers and data that is held
stable while the handshake is open, so its paths are bounded by a maximum
delay of one core period rather than timed between the clocks.

Memories
--------

============== ================ ===== ===========================================
Memory         Macro            Count Addressing
============== ================ ===== ===========================================
Tile ring      fakeram_256x64   8     bank = column mod 8,
                                      word = (row mod 8) * 32 + column / 8
Parameter      fakeram_256x128  2     bank = frame parity, word = tile row
store
============== ================ ===== ===========================================

The first frame after a core reset writes parameter-store bank 1, and each
frame start changes the bank.

Each macro is single ported with a one-cycle read. A tile-ring word is the
vector word with bit 60 replaced by the tile's usable flag. A parameter-store
word holds the final set in bits [119:0] and the fallback flag in bit 120;
bits [127:121] are zero. Neither memory is reset. The registers that say which
rows and frames are valid are.

The ring holds eight tile rows. A tile row may be overwritten once no row in
flight or to come needs it. With rows r and r+1 in flight the window rows are
r-1 to r+2, so the input can run up to four rows ahead.

Clocks and resets
-----------------

``clk`` (900 ps, or 800 ps in the 1.25 GHz grade) runs the whole core. ``reg_clk`` (5 ns) runs only the register
port's handshake logic. The two are asynchronous. Register accesses cross
with a four-phase request and done handshake through two-flop synchronizers,
and the address, write data and read data are held stable while the handshake
is open.

Each reset input is synchronized into its domain by two flip-flops, on
assertion as well as on release. The synchronizer's output is the domain's
synchronous reset, and it also forces that domain's handshake outputs
(vec_ready, par_valid in the core, reg_ack in the register domain) low, as
timed paths. A transfer therefore never completes while the logic behind the
port is in reset. A tile accepted in the two cycles before the reset takes
effect is lost with the rest of the core's state.

The register side clears its request only at the third reg_clk edge after
reg_rst_n falls, and by then the core may have left a reset of its own
minimum length. reg_rst_n therefore also enters a two-flop synchronizer on
clk, which the core reset holds low, and the core takes no register request
while its output is low.

======================== ============================================== ========
Reset                    Minimum assertion                              Cycles
======================== ============================================== ========
rst_n alone              2 synchronizer stages, 1 clear edge,           4 clk
                         1 margin
reg_rst_n alone          2 synchronizer stages, 1 clear edge,           4 reg_clk
                         1 margin
both                     each for its own minimum                       as above
======================== ============================================== ========

A reset of one domain alone clears that domain and leaves the other running.
Its effect on register accesses is given in the interface document.

Test
----

In shift mode both clocks run at 100 MHz and ``scan_en`` selects the 16 scan
chains. Fifteen chains hold the core domain's flip-flops and one the register
domain's. No chain crosses clocks, and the first stage of a synchronizer is
never the end of a chain. Clock gates take ``scan_en`` on their test enable.

RTL freeze
----------

The RTL is frozen at the commit that adds this section. The outline and the
north pin order are fixed from then on and are never grown:

======================== ==============================================
Item                     Frozen value
======================== ==============================================
Die                      241.920 x 151.200 um (36,578 um2), 1.600 to 1
Core                     239.760 x 149.040 um, 1.08 um from each die edge
Starting utilization     63.08% with the scan flip-flops
North pins, west to east vec_data[0] to [63], vec_valid, vec_ready,
                         par_data[0] to [127], par_valid, par_ready
======================== ==============================================

A later change of the RTL needs a reason from a report, a review or a
failing test, and is rebuilt through the whole flow and sign-off. Release
1.1 was built instead as an ECO on the routed 1.0 database, as the section
*Release 1.1* describes. The 1.25 GHz grade keeps the frozen outline and
north pin order.

Release 1.1
-----------

Release 1.1 changes only the solve: step 3 and its check are new, and a
solve whose matrix is singular is now degenerate. It is built as an ECO on
the routed 1.0 database, so that the outline, the pins, the clock tree and
every 1.0 cell that the change does not replace stay where 1.0 put them. At
the release commit the 1.0 RTL, model and scripts are kept as they are, and
the RTL, model, testbench and unit-bench changes are the patch
``eco/solver_bound.patch``, which the build applies to a copy of the sources
in ``build/eco/src``. From the 1.25 GHz grade on, the mainline carries the
patched sources themselves, and the ECO stages stay at the release commit
(see *MFIT releases*).

In each solver context the register bank grows from 30 to 32 words, each
behind its own clock gate. The scoreboard masks grow to 32 bits, the program
gains the step-3 operations and a check flag, and the read stage gains the
constant 1.0 and the bound check. Nothing else in the design changes.

The ECO reads the finished 1.0 database (after fill) and runs these stages,
each from the database of the one before. Every sink inside the two solver
contexts takes the new cone, because the program, the scoreboard and the read
stage all change. Elsewhere a sink keeps its 1.0 cone when a proof shows the
two cones equal.

======================== ========================================================
Stage                    Work
======================== ========================================================
Difference               Synthesize the patched copy with the 1.0 script and
                         settings. Find the registers, clock-gate enables and
                         outputs whose fan-in cone differs from 1.0 or is new.
Patch                    Remove the fill, copy the new cones into the 1.0
                         database, reconnect their sinks and remove the cells that
                         no longer drive anything. Swap the new flip-flops for scan
                         flip-flops and stitch them into the nearest chain of their
                         clock. Put each new cell next to its pins and legalize
                         with every 1.0 cell locked.
Repair                   Repair slew, capacitance and setup on the new logic, then
                         hold at both corners and in both modes.
Route                    Route the changed nets incrementally and check them.
Finish                   Fill, check and write the views, then merge the GDS.
======================== ========================================================

The ECO keeps these margins: worst setup at SS within 5 ps of 1.0 (+17.6 ps),
and worst hold at FF of at least +6 ps in both modes. The +6 ps is the margin
that flat timing at the top can take from a block. The ``scan_in[14]`` input
is repaired against the register that the SDC takes as the port's reference,
because the layout tool's own choice missed it in 1.0 (+3.5 ps). Its delay
cells are new cells outside the solver.

Its sign-off configuration, ``signoff/mfit_eco.toml``, includes the locked
limits unchanged and has the modes, corners, checks and entries of the 1.0
configuration. Its synthesized netlist is the patched copy's, and its design
description lists the patched sources and the bench run of the new case.
Its frozen table holds the ECO layout against the finished 1.0 layout:

============= ============================================================
Kept          Exception and reason
============= ============================================================
pins          none
pin order     none
outline       none
clock tree    the new clock gates and flip-flops of the solver, which are
              new sinks, and the clock buffers that feed the four new
              clock gates from the existing leaf nets
============= ============================================================

Placement is not frozen. The copied cones start about 250 ps short of
setup, and their repair resizes 1.0 cells on the paths into them, some of
which legalizing then moves by a few sites. Re-stitching the chains changes
connections of 1.0 scan flip-flops, which the table does not hold either.
The goals bound the size of the change instead: at most 10,000 cells added,
8,000 removed, 1,500 of the 1.0 cells moved and 15,000 nets rerouted.

The project's own checks run on the ECO layout as on 1.0: SLVT share, both
power ratios, gated-flop share (the new words are behind gates), operand
isolation, scan shift through all 16 chains, the four-state run, the
floorplan check and the equivalence of the ECO netlist with the patched RTL.

1.25 GHz grade
--------------

The 1.25 GHz grade is the block of release 1.1 closed at 800 ps, so that a
chip can take either grade without touching its floorplan. Function,
outline, pins and pin order are those of release 1.1, and so is every limit
but two: the core clock is 800 ps, and the SRAM power for the IR analysis
scales with the clock to 2.25 mW (256x64) and 3.94 mW (256x128). The port
budgets keep their values in ps, so the time left inside shrinks by the
full 100 ps (see *Timing budgets*). The grade is built from the mainline RTL
at LANES = 2, the lane count of release 1.1, by ``make`` into
``build/mfit_1g25`` and signed off by ``signoff/mfit_1g25.toml``.

Paths at 800 ps
~~~~~~~~~~~~~~~

The merged RTL was synthesized against the grade's SDC and placed with the
scan flip-flops swapped in, the clock gates in place, the 5% derates and the
setup uncertainty, at SS with ideal clocks. The table gives the worst setup
slack of each group, before and after the placement stage's timing repair,
next to release 1.0's routed slack at 900 ps (run 8 of the run records) and
the grade's routed slack as sign-off times it, with the clock tree built,
extracted wires and the ECO done. Every group of the routed grade is met,
and the worst is the lanes' at +11.4 ps. The worst-paths tables of the run
records have no group of their own for the input stage and vec_ready, and
sign-off meets every endpoint, those included.
A group's 1.0 slack less 100 ps is what the same cells would leave at 800 ps.

=========================== ============ ============ ============ ============
Group                       1.0 routed,  Placed,      Placed,      Routed,
                            900 ps       before       after        sign-off
                                         repair       repair       (run 16)
=========================== ============ ============ ============ ============
Lane register to register   +17.6        -60.8        +7.6         +11.4
Solver (FMA)                +26.6        -23.2        +11.3        +13.8
Input stage                 not reported -7.3         +14.8        not reported
Interpolator                +41.6        -1.8         +23.9        +29.0
Accumulate loop             +79.9        +15.6        +31.7        +49.0
Vector-link input           +80.7        +77.5        +90.1        +39.4
vec_ready output            not reported +87.6        +105.9       not reported
par_ready input             +123.1       +86.6        +83.4        +83.1
Parameter-link output       +180.2       +93.3        +136.1       +173.7
SRAM write                  +112.7       +60.1        +93.7        +88.8
SRAM read                   +199.8       +138.6       +130.8       +138.8
Clock-gate enable           +284.3       +241.8       +259.2       +140.8
=========================== ============ ============ ============ ============

All figures are in ps. Four groups start short: the lanes (the residual's
subtract and saturation into ``u_error``), the solver's multiplier tree into
``s2_sum`` and ``s2_c_align``, the input stage's FIFO count and the
interpolator's product. The repair meets every group by sizing, by moving
cells to LVT and SLVT, and by buffering the high-fanout operands of the
lanes' multipliers. Synthesis against 800 ps already maps the multipliers
for speed, which is why the vector link and the accumulate loop keep more
than the 1.0 slack less 100 ps.

Pipeline
~~~~~~~~

No pipeline stage is added. The worst group before repair is 60.8 ps short,
7.6% of the period, and the placement repair closes every group with the
SLVT share at 16.0%, against the limit of 28%. The routed layout keeps
every group met with 22.7% SLVT cells. Had the lanes or the solver been
short at sign-off after the ECO, a register stage in the lanes would have
come first, since it costs no throughput, and an FMA stage second. An extra stage in the lanes
or the FMA would cost latency and flip-flops (a 144-bit register in each
lane, or one more cycle on every dependent operation of the solve) to win
slack that the cell choice already gives. The accumulate loop stays
one cycle and the lanes keep their fan-in to 27 one-cycle sums, as the
architecture has them.

The unit latencies and the bench figures in cycles are therefore those of
release 1.1:

============================== ==================================
Figure                         Value at 800 ps
============================== ==================================
Lane pipeline                  15 stages
FMA                            4 stages, 5 cycles to the bank
Accumulate loop                1 cycle
Solve latency (bench)          344 cycles (limit 500)
Row period at two lanes        1,536 cycles (limit 1,800)
Lanes wait for the solve below about 240 columns at two lanes
============================== ==================================

The synthesized netlist has 88,171 cells against release 1.1's 87,852.
The 319 added cells are the faster adder and multiplier structures that
synthesis picks against 800 ps.

Floorplan and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan is that of release 1.0 in the same outline: the die, core,
macro places, channels, power grid, pins and pin order are unchanged, and
the grade's LEF equals release 1.1's. The starting utilization is 63.75%
(the grade's synthesized cells with the scan flip-flops and the macros),
within the 63 +- 2% of the floorplan check, and the final utilization is
67.99%. The lanes, the accumulator and the solver stay in their three
columns, because their worst paths are inside a unit and not between units.

The clock tree keeps the 1.0 settings: SLVT buffers in three sizes with the
largest at the root, skew bounded to 30 ps, and leaf clusters of up to 32
sinks over 60 um. The repair after the tree builds pads hold at FF with a
10 ps margin, and the flow's timing ECO stage on the routed database
(``make eco``) repairs the last setup and hold misses.

Hold at FF must keep at least +6 ps in both modes, the ports included, so
that flat timing at a top can take a few ps from the block. The ECO stage
repairs hold with scan_en free, which covers the functional and the shift
paths together, to a margin of 8 ps. It times the clk inputs (the vector
link, par_ready, scan_en and the 15 clk scan inputs) against the register
that sign-off takes as the ports' reference at FF, the one nearest the mean
clock arrival of that corner, because the layout tool's own SDC procedure
may pick another register and miss the port by several ps, as
``scan_in[14]`` did in release 1.0. These inputs get 4 ps more in hand,
because sign-off's extraction timed such paths up to 4 ps worse than the
layout tool's.

Constraints
~~~~~~~~~~~

``constraints/mfit_1g25_func.sdc`` and ``mfit_1g25_shift.sdc`` are the
1.11 GHz files with these changes:

================================== ============ ============
Constraint                         1.11 GHz     1.25 GHz
================================== ============ ============
clk period (functional mode)       900 ps       800 ps
Scan ports and rst_n, functional   450 ps       400 ps
Bound of rst_n                     900 ps       800 ps
Bounds of the register-port        900 ps       800 ps
crossing (both modes)
================================== ============ ============

The vector link (405 ps), the parameter link (360 ps), the register port
(2.0 ns), the uncertainties, the derates and the shift mode at 10 ns are
unchanged.

Memory clock gating
-------------------

Release 1.3 is the 1.25 GHz grade with the clock of each SRAM gated by its
accesses. Function, outline, pins, pin order and timing limits are those of
release 1.2. The SRAM abstracts charge 1.345 pJ on each transition of a
macro's clock pin whether the macro is enabled or not, so the ten ungated
macros drew 33.6 mW at 800 ps in every window, idle included, against
48.4 mW for all standard cells at full load. Release 1.3 adds a limit on the
power over the bench's workload at TT, at most 67.0 mW, which is three
quarters of release 1.2's 89.34 mW. Note that this figure includes a fixed
2.25 mW for each 256x64 macro and 3.94 mW for each 256x128 macro (25.88 mW
in all), which the limits charge for the IR analysis and which no change of
the design can lower.

Gates and enables
~~~~~~~~~~~~~~~~~

Each macro takes its clock through its own ``mfit_clock_gate``, whose enable
is the macro's chip enable and whose test enable is ``scan_en``:

=================== ===================================== ======================
Macro               Gate enable (= chip enable)           Signals that enter it
=================== ===================================== ======================
Ring bank b         ``read_hit[b] | write_select[b]``     rd_valid and
                                                          rd_col[2:0] of the
                                                          sequencer, wr_valid
                                                          and wr_col[2:0] of
                                                          the input stage
Parameter-store     OR of the four grants of bank b       the four requests and
bank b                                                    their bank bits
                                                          (solver write, prior,
                                                          interpolator,
                                                          register read)
=================== ===================================== ======================

The enables are combinational logic of registers, as the chip enables were,
and are not computed a stage ahead as the other gates' enables are. The
input stage's wr_valid is itself logic (a fill or a FIFO head write, allowed
by a row compare). A register
stage would cost a cycle of read latency at every macro. The gate's latch
is transparent while ``clk`` is low, so the enable must arrive before the
rising edge at the gate, less the gate's setup. The gate is clocked from
the net that feeds the leaf buffers, about one leaf buffer (30 ps at SS)
before the registers that launch the enable, and the enable's path is the
chip enable's path to the macro pin. At the placement stage, with ideal
clocks, the worst gate enable had +106.4 ps against +140.6 ps at the
macro's chip-enable pin. On the first gated layout sign-off times the worst
gate enable at +84.0 ps (ring bank 5, from the input stage), and hold at the
gates at FF at +76.7 ps.

A stopped clock drops only edges in which the macro's chip enable is low,
and on such an edge the macro neither reads nor writes. The function is
therefore that of release 1.2 cycle for cycle. The read register of a macro
loads only on an enabled edge, so its read data holds while the clock is
stopped, as it did without the gate. No logic relies on that: the lanes
take ring data in the cycle after the read, and the sequencer, the
interpolator and the register block take parameter-store data in the
``rvalid`` cycle.

In scan shift ``scan_en`` opens every SRAM gate, so the macros are clocked
in every shift cycle as they were in release 1.2. In capture the gates
follow their enables. Reset needs no term of its own: the requests are
cleared by the reset, so the gates stay closed during it, and the first
access after a reset opens its gate in that same cycle, because the latch
follows the enable through the low phase before the edge.

Clock tree
~~~~~~~~~~

The tree is built as in release 1.2, with each SRAM's gate standing where
the SRAM's clock buffer stood:

#. Before the tree is built, each gate is taken off ``clk`` and placed beside
   its macro's clock pin, just outside the 2 um halo on the pin edge. The
   gate is sized to ICGx5 in SLVT, because the synthesized ICGx1 took
   190 ps with a 387 ps slew into the 25 fF clock pin at SS.
#. The tree is built over the registers and the other gates.
#. Each gate is hung on the net that feeds the nearest leaf buffer, level
   with the leaf buffers, so that the macro is clocked about when its
   registers are.

``make clock-report`` compares each SRAM's clock with the registers that
drive its inputs and take its read data. On the first gated layout the ring
banks are clocked 30 to 36 ps after those registers at SS, and the
parameter-store banks up to 5 ps after them. The later clock costs hold into
the macro pins, which the tree stage's repair pads at FF, and the padding
costs setup at SS more than the skew gives back. Sign-off times the paths of
the first gated layout as follows, against release 1.2:

============================== ============ ============
Path (sign-off)                Release 1.2  Gated layout
============================== ============ ============
SRAM write, setup at SS        +88.8        +56.1
SRAM read, setup at SS         +138.8       +118.2
SRAM gate enable, setup at SS  none         +84.0
Hold into the SRAMs at FF      +8.2         +12.3
Hold at the SRAM gates at FF   none         +76.7
Worst setup (lanes) at SS      +11.4        +13.0
============================== ============ ============

All figures are in ps and rest on the SRAMs' typical-only abstracts with the
10% derate. Every SRAM path keeps more than four times the lanes' margin, so
the gates were not hung a level higher in the tree to win back the padding.
Equivalence is proved on the netlist with the gates in, since the RTL
instantiates them. The tree stage swaps the gate cell to ICGx5, which the
equivalence check compares as a clock gate like the synthesized ICGx1.

Expected power
~~~~~~~~~~~~~~

``make sram-access`` counts the enabled cycles of each macro over the
workload on the RTL and the edges at its clock pin, which are equal. The
SRAM figures below are estimates from the typical-only abstracts, taken by
the power windows of the first gated layout, which count the clock edges
that reach each macro and the small energy of its other pins (about
0.07 mW at full load). The cells' figures come from the same run.

========= ============ ============ ============= ============ ============
Window    Ring bank    Store bank   SRAMs, gated  SRAMs,       Cells, mW
          access rate  access rate  mW (est.)     ungated mW
========= ============ ============ ============= ============ ============
full      25.9%        0 to 0.13%   8.32          34.98        48.40
idle      0            0            1.29          34.91        3.84
preview   7.7%         0.06, 0.13%  3.39          34.94        13.06
========= ============ ============ ============= ============ ============

The gated SRAM figures hold 1.29 mW of leakage. Over the whole workload
sign-off counts 28.03 mW in the cells, 5.22 mW from the SRAM abstracts and
the fixed 25.88 mW, 59.13 mW in all against the limit of 67.0 mW. The limit
holds for the workload's mix of windows: at sustained full load the block
draws about 82.6 mW with the fixed SRAM power, so the limit holds while
at most about 70% of the time is at full load.

The power windows judge two pairs of ratios. The cells' ratios (7.94% and
26.97%) are the requirement's. The whole block's ratios count the cells and
the SRAMs' edge-counted estimate, without the limits' fixed SRAM power, and
are 9.05% and 28.99%, against the same 15% and 45%. With the fixed 25.88 mW
counted as well they would be 37.6% and 51.2%, which the power windows
print but do not judge, because that power does not follow the workload.

Three-lane derivative
---------------------

The three-lane derivative is the mainline RTL at LANES = 3, closed at
1.11 GHz in an outline of its own. Its design record,
``designs/mfit_3lane.json``, defines MFIT_LANES = 3, which sets LANES in
``mfit``. The testbench sets no parameter and reads the lane count from the
BUILD register. You build the
derivative with ``make CONFIG=mfit_3lane`` (or ``make 3lane-TARGET`` for a
single target) into ``build/mfit_3lane``, and ``signoff/mfit_3lane.toml``
signs it off. The two-lane grade stays as release 1.3 left it. Function,
ports, pin names and pin order are those of the block, and the limits are
these:

=============================== ==============================================
Limit                           Value
=============================== ==============================================
Core clock                      900 ps at SS (0.63 V, 100 C), 5% OCV, 27 ps
                                setup and 10 ps hold uncertainty
Port budgets, outside           405 ps (vector link), 360 ps (parameter link),
                                2,000 ps (register port on reg_clk, 5 ns)
Scan shift                      100 MHz
SRAM power for the IR analysis  2.0 mW (256x64) and 3.5 mW (256x128)
Static IR drop                  3% on each rail
Signal layers                   M1 to M7
Cells                           at most 230,000
Row period                      at most 1,200 cycles (row cycles times lanes
                                at most 3,600)
Solve latency                   at most 500 cycles
=============================== ==============================================

Constraints
~~~~~~~~~~~

``constraints/mfit_3lane_func.sdc`` and ``mfit_3lane_shift.sdc`` are the
900 ps files of release 1.0, which differ from the grade's files here:

================================== ============ ============
Constraint                         1.25 GHz     Derivative
                                   grade
================================== ============ ============
clk period (functional mode)       800 ps       900 ps
Scan ports and rst_n, functional   400 ps       450 ps
Bound of rst_n                     800 ps       900 ps
Bounds of the register-port        800 ps       900 ps
crossing (both modes)
================================== ============ ============

First synthesis
~~~~~~~~~~~~~~~

The run record of the first synthesis estimated about 115,000 cells at three
lanes. A third lane adds about 19,500 cells, a third solver context about
4,200, and the pre-add grows to take a third product. The synthesis of the
derivative (``make CONFIG=mfit_3lane synth``) gives these cells by unit,
next to the grade's synthesis:

=============== ============ ============== ===========
Unit            Three lanes, Grade, two     Difference
                900 ps       lanes, 800 ps
=============== ============ ============== ===========
u_input         839          849            -10
u_ring          333          330            +3
u_sequencer     2,000        1,536          +464
g_lane[0]       19,473       19,689         -216
g_lane[1]       19,420       19,440         -20
g_lane[2]       19,308       none           +19,308
u_weight_table  2,873        2,885          -12
u_accumulator   21,908       17,047         +4,861
u_solver        25,204       20,031         +5,173
u_param_store   192          194            -2
u_interp        3,326        3,347          -21
u_regs          1,975        1,969          +6
u_reg_port      134          135            -1
top             1,039        648            +391
total           118,024      88,100         +29,924
=============== ============ ============== ===========

The total is 2.6% over the estimate. The accumulator and the solver grew by
more than the estimate gave the pre-add and the solver context, and the
sequencer grew by 464 cells for its third slot. The planned size is
corrected to about 118,000 cells, with nothing padded or cut. The cells are
22.4% LVT, 58.0% RVT and 19.6% SLVT (the grade has 21.1%, 63.0% and 15.8%).

Synthesis leaves -194.4 ps against 900 ps, with ideal clocks and wires by
fan-out, before buffering. The worst path runs from a lane's
``use_products`` register through unbuffered nets of fan-out 67 to 144 into
the accumulator's pre-add (``u_presum``), which placement buffers.

Pipeline
~~~~~~~~

The units that change with LANES keep their pipelines:

- The accumulator adds three products into each of the 27 pre-add sums,
  with two guard bits instead of one (42 bits for the matrix and 48 for the
  right side). The accumulate loop stays one 56-bit add a cycle.
- The weight table gains a third lane read port, two entries wide like the
  others.
- The solver gains a third context (SLOTS = 3), and three problems share the
  two FMA pipelines. The last write then comes up to 411 cycles after the
  first converted sum (see *Throughput and latency*). At three lanes the
  workload's solve latency is 344 cycles, and the longest over the bench's
  runs is 380 cycles (``geometry``), against the limit of 500 on
  bench_max_param_latency. The solver's unit bench, with three problems
  28 cycles apart, gives 394 cycles from snapshot to result.
- The tile ring serves three lanes a cycle from three of its eight banks. A
  read wins its bank, so the input stage writes to any of the other five
  and waits a cycle when its bank is being read.

An interior pass at C = 256 is 86 steps of three columns over three window
rows, 258 cycles, and four passes give a sustained row period of 1,032
cycles. Rows retire in groups of three, so the bench's figure, timed over
16 rows, depends on where the groups fall in the frame: the workload gives
1,112.6 cycles a row, 3,337.8 against the limit of 3,600, and frame heights
that end a group badly would give up to about 1,129 (3,386).

With three rows in flight the lanes wait when the other two rows' passes,
2 x 258 cycles at 256 columns, are shorter than the round trip of a pass
(the ring read, 15 lane stages and about 346 cycles of solve). The lanes
therefore wait below about 181 columns at three lanes, against about 240 at
two lanes. At 120 columns they are idle for about 130 cycles a round, and a
row takes about 740 cycles, still within 1,200.

The first placement of the derivative was timed at SS at 900 ps with the
scan flip-flops, the clock gates, the derates and the setup uncertainty in,
and with ideal clocks. After the placement stage's repair every group is
met:

=========================== ============ ============
Group                       Before       After
                            repair       repair
=========================== ============ ============
Input stage                 -14.8        +8.2
Lane register to register   -50.0        +10.3
Solver (FMA)                -78.6        +12.9
Interpolator                -8.0         +17.7
Accumulate loop             +39.7        +25.6
Sequencer                   +44.0        +53.5
par_ready input             +111.2       +98.1
vec_ready output            +125.0       +98.5
Vector-link input           +136.0       +138.7
Parameter-link output       +200.0       +175.2
SRAM write                  +43.4        +156.7
Clock-gate enable           +194.2       +182.6
SRAM read                   +180.3       +186.6
Register block              +620.5       +620.5
=========================== ============ ============

All figures are in ps. No RTL change is needed for three lanes, so the
derivative's RTL freeze is the mainline RTL.

Outline
~~~~~~~

The floorplan stage sizes the outline from the derivative's first synthesis
with its flip-flops swapped to scan flip-flops, by the rule that sized the
grade's outline (see *MFIT floorplan*):

=============================== ========================== ==========================
Figure                          Derivative                 Grade
=============================== ========================== ==========================
Standard-cell area, scan flops  18,787.1 um2               14,113.8 um2
Macro area (10 SRAMs)           8,426.9 um2                8,426.9 um2
Core for 63%                    43,196.8 um2               35,778.9 um2
Core, in 0.432 and 0.54 um      263.520 x 164.160 um       239.760 x 149.040 um
steps
Die                             265.680 x 166.320 um       241.920 x 151.200 um
Aspect ratio of the die         1.597 (the check allows    1.600
                                1%)
Die area                        44,187.9 um2               36,578.3 um2
Starting utilization            62.91%                     63.08%
=============================== ========================== ==========================

The outline is frozen at the derivative's RTL freeze and is never grown.
From then on it is a goal on die_area_um2 in ``signoff/mfit_3lane.toml``.

Floorplan
~~~~~~~~~

The floorplan follows the data flow at three lanes, as the grade's does.
The eight tile-ring banks stand in the north-west corner under the vector
pins, in two rows of facing pairs, with the input stage in the 10 um band
above them. The three lanes, the accumulator and the solver take the middle
and the east. The parameter store's two banks stand in the south-east
corner, and the interpolator and the output path lie under the parameter
pins at the east end of the north edge. Both wide links keep release 1.3's
pin order on the north edge. The 66 vec_* pins span the ring, 1.398 um
apart, and the 130 par_* pins run from x = 211.08 to 263.60 um, 0.407 um
apart. The other 116 pins are on the west edge below the ring.

The north edge is 265.7 um long against the grade's 241.9 um, but the ring
still takes its west 94 um and the parameter pins its east end. The three
lanes and the accumulator that the ring feeds therefore crowd under the
middle of the edge. The regions of *MFIT floorplan* have these densities
at placement (cells over free row area):

====== ========== ====== ====== ========== ===========
Ring   South-west Middle Solver North-east Param store
====== ========== ====== ====== ========== ===========
31.6%  61.2%      63.9%  64.4%  56.4%      49.5%
====== ========== ====== ====== ========== ===========

The first global route of the derivative left 10 gcell edges over capacity
by one track. Eight of them lay on the west face of the west
parameter-store bank and one on the pin face of a ring bank, where every
SRAM pin enters on M4 through the edge gcells. During global placement only,
a band of 3 um outside the halo of each SRAM's pin face is held at 50%
density (MACRO_PIN_BAND and MACRO_PIN_BAND_DENSITY in
``flow/mfit_3lane.mk``). With the bands the global route ends with no
overflow and 0.1% of the die above 100% of what detailed routing can fill,
and detailed routing ends with no DRC violation. The grade keeps
MACRO_PIN_BAND at 0.

Power grid
~~~~~~~~~~

The grid keeps the grade's rails on M1 and M2 and its straps, 0.12 um wide
at 5.4 um on M5 (offset 0.348 um), 0.288 um at 5.4 um on M6, and 0.544 um at
10.8 um on M7 (offset 2.7 um), which are the supply pins. The wider core
holds 25 VSS straps at x = 3.78 + 10.8 k um (3.78 to 262.98 um) and 24 VDD
straps at x = 9.18 + 10.8 k um (9.18 to 257.58 um).

The IR analysis feeds each rail where M8 straps 20 um apart cross its M7
straps, VDD at y = 10 + 20 k um and VSS at y = 20 + 20 k um. That gives 192
VDD points and 200 VSS points, which ``scripts/power_sources.py`` writes into
``signoff/mfit_3lane.toml``. The run records give the IR result of the
sign-off run.

Clock tree
~~~~~~~~~~

The tree has the grade's settings: SLVT buffers in three sizes, leaf
clusters of up to 32 sinks over 60 um, and each SRAM's gate (ICGx5 in SLVT)
placed beside the SRAM's clock pin outside the halo. The derivative also
sets SRAM_CLOCK_LEAD = 10 ps. After the tree is built, the
stage tries each SRAM gate on the net that feeds the nearest leaf buffer and
on up to two levels above it. It keeps the net whose arrival at the SRAM's
clock pin comes nearest the mean late arrival at the registers that drive
the SRAM's inputs, less 10 ps. Release 1.3 clocked the ring banks 30 to
36 ps after their registers, and the hold padding into the SRAM pins that
this called for took 32 ps of write setup (+56.1 ps against +88.8 ps in
release 1.2). The routed layouts of the derivative without and with the
lead compare as follows, at SS unless stated:

======================================== ================ ================
Figure                                   Gates level with With the 10 ps
                                         the leaf buffers lead
======================================== ================ ================
SRAM clock against its drivers           19 to 33 ps      1 to 24 ps
                                         after            ahead
SRAM input pins with a hold buffer       503 of 868       50
straight in front                        (694 buffers)    (52 buffers)
Spread of late register arrivals         26.8 ps          39.3 ps
Worst setup slack (layout tool)          +20.1 ps         +12.1 ps
Worst setup at the SRAM inputs           +126.6 ps        +99.7 ps
======================================== ================ ================

The lead costs register skew, because the gates load the upper tree nets
that they share, and the worst setup slack falls by 8 ps while staying met.
Note that an SRAM clocked early loses write setup by the same amount, which
at 900 ps leaves over 99 ps in both layouts.

Hold at FF must keep at least +6 ps in both modes, the ports included, as
for the grade. The ECO stage repairs hold to a margin of 8 ps, and the clk
inputs get a guard of 4 ps more.
