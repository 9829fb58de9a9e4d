Run 14: releases 1.0 and 1.1 rebuilt
====================================

The mainline now carries release 1.1's function and builds the 1.25 GHz
grade, so releases 1.0 and 1.1 are built from their release commits. This
run shows that both still build with the installed tools, and why sign-off's
draws of DRC windows can't reach every window.

Release builds
--------------

Each release was built from a fresh clone checked out at its release
commit, in a shell with an empty home and only the tool paths set, as CI
runs:

============ ======== ==================== ========== =========================
Release      Commit   Command              Wall time  Result
============ ======== ==================== ========== =========================
1.0          4a3da4c  ``make views``       3 m 52 s   every digest and text view
                                                      equal
1.1          b721eb8  ``make eco-views``   7 m 34 s   every digest and text view
                                                      equal
============ ======== ==================== ========== =========================

``SHA256SUMS`` of each build equals the table of ``doc/release.rst``
(release 1.0: GDS ``c77c3f83...``, netlist ``ca76744e...``, SPEF
``f49ebe88...``; release 1.1: GDS ``658662f4...``, netlist ``74c0d89a...``,
SPEF ``2f03c8ee...``), and the ten text views of each build compare equal
byte for byte with the committed ones (``views/1.0/`` and ``views/``).

Sign-off's DRC windows
----------------------

Sign-off's drc check runs the deck on 80 of the die's 400 windows, and
``--seed`` draws others. Its own description says that the draw favours the
windows that hold more signal wires. Eighteen more draws of the 1.1 layout
(seeds 6 to 16, 19 to 23, 26 and 27, each stopped once its windows were
cut, before the deck ran) and the five draws of run 13 show how strongly.
Over those 23 draws most windows over the eight tile-ring SRAMs and over
the parameter store came up in none or one, while windows in the lanes came
up in 10 to 17. The 18 cut draws reach only 81 of the 172 windows that had
never been run. The counts, row 15 at the top and column 0 at the west:

.. code-block:: text

   15  0  0  3  2  4  2  5  5 10 10  6  4 10  8  8  4  8  9  6  3  8  3  5  5  4
   14  1  1  2  0  0  0  0  4  0  2 10  4  4  9  9 10 11  9 10  4  4  5  7  7  0
   13  0  0  3  0  0  0  1  3  0  2 11  6  5  5 10 12  9 10 10  9  6  2  6  4  0
   12  0  0  0  0  0  0  3  0  0  2 12  7  6  4  5  9  7 11  3  4  6  7  8  4  1
   11  1  0  2  0  0  0  2  2  0  5 10  5  7  4  7  6  9  4  7  8 12  4  8  3  0
   10  1  0  5  0  0  0  1  3  0  1 11  6  2  5  9  8  8  6  8  6  9  6  5  5  0
    9  0  1  4  1  0  0  2  5  0  2  6  7  6 11 10 10  3  5  7  4  6  4  6  0  0
    8  0  1  3  0  0  0  0  2  0  1  5  7  6 11  5  7  6 10 12  5  0  6  8  1  0
    7  0  0  4  0  0  0  1  4  0  3  4 10  7 13  7  7  8  9 14  3  0  6  9  0  0
    6  0  0  4  0  0  1  2  3  0  0  9  8  7 12  9  8  7 10 13  6  0  6  5  1  0
    5  1  3  8  0  2  4  5  4  2  2  7  3  0 10  7  8 14 13 10  2  0  5  4  0  1
    4 11  6  7  7  9  5  2  7  8  7 11  3  6 17  5 16  8 10  6  4  0  4  8  0  0
    3  5  5  9  8  5  7  8  6  4  8  7  3  5 10  5  9  7  7  2  5  0  2  3  1  0
    2  4  6  7  8  9  5  7  5  7  9  4  9 13  5  3  6  5 11  9  1  1  0  0  0  1
    1  1  3  6  9  4  6 14 10 14 10  3  5  3  4  6 10  7  6 12  3  0  0  1  0  0
    0  0  4  3  5  3  6  7  2  3  6  2  0  0  0  5  4  3  5 11  0  0  0  0  1  0

91 windows came up in none of the 23 draws, and 25 more in one. If each of
those 116 comes up in one draw of 50, drawing every one of them at least
once with even odds takes about 270 draws, of about 20 minutes of four cores each,
which this machine can't give, so this is a limit of the tool. The cut
draws were ``signoff run signoff/mfit_eco.toml --only drc --seed N -j 1``
in the clean checkout of run 13, each stopped once its 80 window files
were written; they judged nothing.

A run of the flow's own deck on the whole 1.1 die, in its deep mode with
eight threads, was tried in its place. It reached line 186 of the deck, the
latch-up rule, after 25 minutes and then spent 41 minutes and up to 16.7 GB
in one step of that rule, growing 178,380 active shapes by 30 um, on one
thread. It was stopped there, because the rest of the deck would have
taken several more hours and the release runs needed the memory.
