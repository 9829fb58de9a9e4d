Runs
====

Each row is one run of the flow that decided something. Slack is setup at
SS with 5% OCV and 27 ps uncertainty, hold at SS and FF, from sign-off where
it ran (runs 5 to 8, 10 to 12, 15, 16, 18 to 20 and 22 to 25) and from the layout tool otherwise; utilization counts
cells, taps and macros over the core. Area is the standard-cell and macro
area. Each run's record is the file of its number and name in this folder.

=== ======================= ============== ====== ====== ====== =========== ======= ===== ======== ===========
Run Record                  Commit         Stage  Cells  WNS ps TNS ps      Hold ps Over- DRC      Area um2
                                                                                    flow
=== ======================= ============== ====== ====== ====== =========== ======= ===== ======== ===========
1   first-synthesis         earlier RTL    synth  89158  -191   -72,623     n/a     n/a   n/a      21,289
2   first-placement         earlier RTL    place  87528  -37.6  -463        n/a     0     n/a      n/a
3   placement-repair        earlier RTL    place  89158  +9.2   0           n/a     0     n/a      23,082
4   ci-placement            35fb419        place  86816  +7.2   0           n/a     0     n/a      23,082
5   first-route             earlier RTL    final  98764  +26.0  0           +7.7    0     0        23,719
6   full-flow               d668dbe        gds    98358  +19.7  0           +9.1    0     0        23,721
7   closure                 329b3d6        gds    98030  +17.6  0           +3.5    0     0        23,730
8   worst-paths             329b3d6        n/a    n/a    +17.6  0           +3.5    n/a   n/a      n/a
9   power                   329b3d6        n/a    n/a    n/a    n/a         n/a     n/a   n/a      n/a
10  release                 4a3da4c        gds    98030  +17.6  0           +3.5    0     0        23,730
11  eco                     8b4c1c0        gds    100398 +17.7  0           +8.1    2     0        24,010
12  release-1.1             b721eb8        gds    100398 +17.7  0           +8.1    2     0        24,010
13  drc-windows             b721eb8        n/a    n/a    n/a    n/a         n/a     n/a   0        n/a
14  release-rebuilds        4a3da4c,       gds    n/a    n/a    n/a         n/a     n/a   0        n/a
                            b721eb8
15  grade-first-layout      ef33754        gds    103745 +11.4  0           -6.2    0     0        24,295
16  grade-closure           353b6d8        gds    103787 +11.4  0           +8.2    0     0        24,298
17  drc-every-window        b721eb8,       n/a    n/a    n/a    n/a         n/a     n/a   0        n/a
                            543964b
18  release-1.2             543964b        gds    103787 +11.4  0           +8.2    0     0        24,298
19  power-recovery          53aa193        gds    101575 +13.0  0           +8.1    0     0        24,177
20  release-1.3             9fa14c3        gds    101575 +13.0  0           +8.1    0     0        24,177
21  three-lane-synthesis    adef7d9        place  125599 +8.2   0           n/a     n/a   n/a      28,041
22  three-lane-first-layout c88328c        gds    133498 +24.5  0           +7.7    0     0        28,765
23  three-lane-closure      68eddfa        gds    133371 +20.9  0           +7.8    0     0        28,769
24  release-1.4             a6daea5        gds    133371 +20.9  0           +7.8    0     0        28,769
25  reset-status-repair     148ea3c        gds    102394 +22.2  0           +7.9    0     0        24,203
25  reset-status-repair     148ea3c        gds    134626 +18.1  0           +7.6    0     0        28,874
=== ======================= ============== ====== ====== ====== =========== ======= ===== ======== ===========

Synthesis slack is the synthesizer's own figure under ideal clocks, with
wires by fan-out and before any buffering or repair. Runs marked "earlier
RTL" used the RTL of the working tree before the solver's last changes
(commit 35fb419), whose netlist had 16,798 registers against 17,004 now.

Runs 8 and 9 read the layout of run 7 and change nothing in it: run 8 times
the worst path of every group again from sign-off's files, and run 9
measures the power windows and the operand isolation (its earlier part ran
on the layout of commit 22e4b27, and its last section on that of run 7).

Runs 10 and 12 rebuild the layouts of runs 7 and 11 on clean checkouts of
the release commits and sign them off again; they change nothing in them. Run 13 runs
sign-off's DRC on four more draws of windows of the layout of run 12.

Run 14 rebuilds releases 1.0 and 1.1 from their release commits and shows
why sign-off's DRC draws can't reach every window. Runs 15 and
16 are the 1.25 GHz grade at 800 ps: setup is against 800 ps there and in
run 18, and against 900 ps in the rows above. Run 17 takes DRC to every
window of the 1.1 and 1.2 layouts, and run 18 rebuilds the layout of run 16
on clean checkouts of the release commit and signs it off again. Run 19
gates the SRAM clocks and records release 1.3 against 800 ps, with release
1.2's power windows measured again at 800 ps. Run 20 takes DRC to every
window of the release 1.3 GDS and rebuilds the layout of run 19 on clean
checkouts of the release commit and signs it off again.
Runs 21 to 23 are the three-lane derivative at 900 ps in its own outline:
run 21 its first synthesis and placement, run 22 its first layout, the
pin-face bands and the SRAM clock lead, and run 23 its closure and
sign-off. Run 24 takes DRC to every window of the release 1.4 GDS
and rebuilds both configurations on clean checkouts of the release commit
and signs them off again; it changes nothing in them. Run 25 repairs the
register block and lays out both configurations again, the grade (first
row, setup against 800 ps) and the derivative (second row, 900 ps), as
releases 1.3.1 and 1.4.1.
