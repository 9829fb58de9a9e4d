MFIT interface
==============

This document gives what you see at the ports and registers of ``mfit``: the
links, the register port and its register map, the resets, and the outcome
wherever two requests meet on one register, memory or handshake. Both speed
grades have these ports, pins and registers. Number formats and the fit
itself are in the *MFIT specification*.

Ports
-----

======================= ===== ===== ========= ======= =============================================
Port                    Dir   Width Clock     Edge    Function
======================= ===== ===== ========= ======= =============================================
clk                     in    1               west    core clock, 900 ps, or 800 ps at 1.25 GHz
rst_n                   in    1     clk       west    core reset, active low
vec_valid               in    1     clk       north   vector link, tile offered
vec_data                in    64    clk       north   vector word
vec_ready               out   1     clk       north   vector link, tile accepted
par_valid               out   1     clk       north   parameter link, beat offered
par_data                out   128   clk       north   parameter word
par_ready               in    1     clk       north   parameter link, beat taken
reg_clk                 in    1               west    register-port clock, 5 ns
reg_rst_n               in    1     reg_clk   west    register-port reset, active low
reg_req                 in    1     reg_clk   west    access request
reg_write               in    1     reg_clk   west    1 for a write
reg_addr                in    12    reg_clk   west    word address
reg_wdata               in    32    reg_clk   west    write data
reg_ack                 out   1     reg_clk   west    access done
reg_rdata               out   32    reg_clk   west    read data, valid while reg_ack is high
scan_en                 in    1     either    west    shift enable
scan_in                 in    16    either    west    chain inputs, bit 15 on reg_clk
scan_out                out   16    either    west    chain outputs, bit 15 on reg_clk
======================= ===== ===== ========= ======= =============================================

Both links are valid/ready links: a word transfers on a rising edge of clk at
which valid and ready are both high. Once valid is high it stays high, with
the word unchanged, until the transfer. vec_ready, par_valid and par_data
come straight from flip-flops. par_ready drives the output register's load
enable directly, so a beat transfers exactly once.

The parameter word carries a0 to a5 in bits [119:0], a0 lowest, then the
first pixel row of the frame in [120], the last in [121], the fallback flag
in [122], and zeros in [127:123].

North pin order
~~~~~~~~~~~~~~~

The north pins run west to east in this order, and the order is frozen with the
outline: vec_data[0] to vec_data[63], vec_valid, vec_ready, par_data[0] to
par_data[127], par_valid, par_ready. All other ports are on the west edge.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
reg_clk:

1. You drive reg_addr, reg_write and reg_wdata and raise reg_req. They must
   stay unchanged until reg_ack rises.
2. The block carries out the access and raises reg_ack. For a read,
   reg_rdata holds the data while reg_ack is high.
3. You lower reg_req.
4. The block lowers reg_ack. You may raise reg_req again once reg_ack is low.

An access takes about six reg_clk cycles, most of it in the synchronizers.
Every register address is a 32-bit word. Reads of unused addresses return 0,
and writes to them or to read-only registers are ignored.

Register map
~~~~~~~~~~~~

=============== ================== ====== ============ ==================================================
Address         Name               Access Reset        Fields
=============== ================== ====== ============ ==================================================
0x000           ID                 RO     0x4D464954   "MFIT"
0x001           BUILD              RO     LANES        [1:0] lane count
0x002           CTRL               RW     0            [0] enable
0x003           COMMIT             RW     0            write [0] = 1 to commit; read [0] = commit pending
0x004           STATUS             RO     0            [0] frame open, [1] fit busy, [2] beats pending,
                                                       [3] commit pending
0x005           ERROR              W1C    0            [0] staging write refused, [1] commit refused,
                                                       [2] flag error, [3] short frame, [4] tile dropped
0x008           STG_GEOMETRY       RW     rows 192,    [8:0] columns C, [23:16] rows R
                                          cols 256
0x009           STG_PASSES         RW     4            [2:0] pass count
0x00A           STG_WSCALE         RW     0x0100       [15:0] weight scale
0x00B           STG_PRIOR          RW     0            [0] prior enable
0x010 - 0x013   WRK_*              RO     as staging   working copies of 0x008 to 0x00B
0x020           FRAME_COUNT        RC     0            [15:0] frames started
0x021           SHORT_COUNT        RC     0            [15:0] frames closed short
0x022           DROPPED_COUNT      RC     0            [15:0] tiles dropped outside a frame
0x023           FLAG_ERROR_COUNT   RC     0            [15:0] eor and eof mismatches
0x024           FALLBACK_COUNT     RC     0            [15:0] rows retired with the fallback flag
0x025           LATENCY_MAX        RC     0            [9:0] longest solve latency in clk cycles,
                                                       saturating at 1023
0x040 - 0x07F   STG_TABLE[0..63]   RW     4096         [12:0] weight table entry, stored as
                                                       min(value, 4096), where value is
                                                       the whole 32-bit word written
0x080 - 0x0BF   WRK_TABLE[0..63]   RO     4096         [12:0] working weight table
0x800 - 0xFFF   PARAM              RO     undefined    parameter store: bank = address[10],
                                                       row = address[9:2], bits
                                                       [32w+31:32w] of the word, w = address[1:0]
=============== ================== ====== ============ ==================================================

RC counters are read-only and wrap at 2^16. A write of any value to one clears
it. STATUS[1] is high from a frame's start until its last row retires, and
STATUS[2] while the interpolator has beats of any frame still to send.

Configuration and commit
~~~~~~~~~~~~~~~~~~~~~~~~

You write the staging registers (0x008 to 0x00B, 0x040 to 0x07F) and then
write 1 to COMMIT. A commit is refused, with ERROR[1] set and nothing pending,
when C is outside 2 to 256, R is outside 2 to 192 or the pass count is outside
1 to 4. An accepted commit sets the pending bit. The next frame start copies
every staging register to the working set and clears the pending bit. While
the bit is set, a write to a staging register is refused, is not applied and
sets ERROR[0]. A frame therefore always runs on one whole committed set.

Requests that meet
~~~~~~~~~~~~~~~~~~

Each register access is carried out in one core cycle. The outcomes are:

================================================== ==================================================
Requests in the same core cycle                    Outcome
================================================== ==================================================
Staging write and the frame-start copy             The write sees the pending bit set, so it is
                                                   refused and sets ERROR[0].
COMMIT write and a frame start with no commit      The copy does not happen. The commit becomes
pending                                            pending and applies at the next frame start.
COMMIT write while a commit is pending             No effect, and no error.
Counter clear and a count event                    The clear wins and the event is lost.
ERROR write and a new error event                  The new error stays set.
PARAM read and a solver write or interpolator      Fixed priority per macro: solver write, prior read,
read of the same macro                             interpolator read, register read. A register read
                                                   waits and returns the word as it is when the read
                                                   is granted. Whether a read of a row being fitted
                                                   returns its old or new word is free.
================================================== ==================================================

Resets
------

Hold each reset low for at least four cycles of its own clock. Both resets
may be asserted together, in any order and for any overlap.

A core reset alone (rst_n) clears the core's state: the frame, the rows in
flight, the interpolator, the working and staging registers, counters and
errors. vec_ready and par_valid fall two clk edges after rst_n falls and
stay low until two edges after it rises. The reset withdraws a beat that
par_valid was offering, and that beat is never sent. A tile that the block
had not taken stays with the matcher, which keeps offering it. The register
port keeps running:

- An access whose done the register side had already seen completes
  normally, with the read data held from before the reset. The read-data
  holding register has no reset for this reason. The register side lowers
  its request as soon as it sees done, so such an access is never repeated.
- An access that is still open, because the register side has not yet seen
  done, completes after the core reset ends. It is carried out on the core's
  reset state, so a read returns a reset value and a write takes effect after
  the reset. A write that the core had already applied before the reset is
  then applied a second time.

A register reset alone (reg_rst_n) clears the register side. reg_ack falls
two reg_clk edges after reg_rst_n falls. An access that the core has carried
out is not undone, and its acknowledge is discarded. One that the core has
not yet begun is dropped. After the reset the port
accepts a new request once the core side has closed the old handshake, a few
cycles of either clock. This hand-over relies on clk running at least three
times as fast as reg_clk, as the specified clocks do, so that the core sees
the request fall before a new one rises.

When both resets are asserted, an access that is open is dropped. The core
does not carry it out after its reset, reg_ack does not rise for it, and
every register holds its reset value once both resets have ended. Issue the
access again after the resets.

Scan
----

In shift mode (scan_en high, both clocks at up to 100 MHz) scan_in[i] shifts
through chain i to scan_out[i]. Chain 15 holds the register domain's
flip-flops and chains 0 to 14 the core's. The chains invert between scan
flip-flops of the kit. scan_out is held low in the RTL and is connected when
the chains are stitched in the layout.
