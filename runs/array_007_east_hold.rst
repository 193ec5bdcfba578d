Array 007, array8 002 and lane 008: the east outputs' hold share at the tile pins
=================================================================================

Release 1.4 padded the east outputs' hold at the tops: 2,608 hold buffers in the 16-lane top
and 497 in the part, against none in the tile, whose east outputs had a minimum output delay
of 0 at its pins. This record measures what each top asks of the tile pins, gives the builds
that decided the tile's share, and the layouts that release 1.5 hands off: lane run 008, array
run 007 and array8 run 002 (commit 1baa0b9, built incrementally in the working checkout and
rebuilt from scratch by release 1.5's run). A hold buffer is a cell that hold repair inserted
(its name starts with ``hold``). The figures are at FF on the final extraction unless a row
says otherwise.

What the tops ask
-----------------

``make east-hold`` (new) times the tile alone against the array's budget of 0, with the
minimum load of 0.4 fF, and each top with the tiles as their views, and takes the top's hold
buffers out of its paths. The difference is what the top asks of a tile pin beyond the tile's
own timing. On release 1.4's layouts, by the flow's timer (the worst bit of the worst lane):

===========  ===========  ===========  ===========  ===========
timer        16 lanes FF  16 lanes SS  8 lanes FF   8 lanes SS
===========  ===========  ===========  ===========  ===========
flow's       67.1 ps      64.0 ps      36.2 ps      20.8 ps
sign-off's   12.3 ps      -6.6 ps      -1.3 ps      -23.8 ps
===========  ===========  ===========  ===========  ===========

Lanes 0 to 7 of the 16-lane top asked 42.1 to 44.2 ps at FF, lanes 8 to 15 61.7 to 67.1 ps.
Both modes asked the same. The two timers differ in the reference register of the port
budgets: the flow's takes its clock at the late arrival for a hold check, sign-off's at the
early arrival and from another flop of the strip (lane 15, ``fec_data[1593]``: required 414.7
against 359.4 ps). The specification's Timing budgets take the flow's figures, because the flow
repairs against them and the project's flat timing script runs that timer.

On release 1.4's tile, with every east output buffer an HB4 in place of the HB1 that drove 100
of the 101 pins, the worst bit held 44.1 ps at FF with the 2 ps margin. An HB4 adds about
19 ps to an HB1 into 0.4 fF at FF (release 1.4's tile, worst bit 43.0 ps short of 70 with
HB1, 23.9 ps short with HB4). The bits that need the most hold delay have more than 140 ps of
setup at SS, and the bits with the least setup (``fec_data[96]``, 46.3 ps with HB4) need no
delay.

The builds
----------

Every build below is a whole tile, and where given both tops, from the same scripts but for
the row's change. Hold buffers of the tile by interface, and the arrays' totals (16 tiles and
the top, 8 tiles and the top):

=====  ====================================================  ====  ====  ====  ====  =====  =====  =======  ======
build  change                                                tile  west  east  scan  other  top16  16-lane  8-lane
=====  ====================================================  ====  ====  ====  ====  =====  =====  =======  ======
rel    release 1.4 (lane run 007)                            656   567   0     66    23     2,705  13,201   5,802
A      74 ps, port buffers placed before placement's repair  861   619   81    72    89     n/a    n/a      n/a
B      74 ps, east outputs padded by hold repair             864   572   108   114   70     107    13,931   6,941
C      74 ps, one delay cell beside the port buffer          842   572   127   103   40     124    13,596   6,792
D      43 ps, as C                                           746   578   40    113   15     899    12,835   5,998
P0     no share, placement P (below)                         529   447   0     80    2      1,724  10,188   4,845
P74    74 ps, as C, placement P                              709   444   146   91    28     81     11,425   5,696
P43    43 ps, as C, placement P (lane run 008)               576   447   51    75    3      793    10,009   4,677
=====  ====================================================  ====  ====  ====  ====  =====  =====  =======  ======

The part's top had 29, 56, 30, 613, 24 and 69 hold buffers in builds B, C, D, P0, P74 and P43,
on an east output only in P0 (539). Every build's top took the stage credits of 5 and 9 ps, so
P0's 16-lane top padded 1,656 east outputs against release 1.4's 2,608. Builds A to D kept release 1.4's placement stage, whose setup repair reads the
tile's constraints, and so placed 359 cells differently from release 1.4 once the east outputs
had their lower hold load. Their trees and scan hold buffers changed with it (66 to 103 to 114
scan buffers, from the same chain order). Placement P reads the east outputs at their setup
load in that repair and keeps it off the scan inputs' nets. It differs from release 1.4's in
8,042 cells, though the loads that it reads are release 1.4's: the same two lines on release
1.4's constraints give placement P too (P0). The tile's hold buffers thus vary by about 130
with the placement alone (656 against 529 with no share), which is more than the east share
costs on one placement: 47 at 43 ps and 180 at 74 ps (P43 and P74 against P0). On placement P
the share of 43 ps has 179 hold buffers fewer than no share at 16 lanes and 168 at 8 lanes,
and the share of 74 ps 1,237 and 851 more.

What decided it
---------------

- The full share, 74 ps, leaves no east hold buffer at either top (builds B and C), but costs
  the tile 108 to 146 east cells and on the tile's placement 26 to 68 more elsewhere. At 16
  lanes that is more than the top saves, and at 8 lanes far more. Hold repair padded each bit
  on both sides of the inverter that drives the port buffer (51 buffers between a register's
  ``QN`` and that inverter in build B). A delay cell beside the port buffer (build C) takes the
  place of one of them, and the final extraction's reference moved the tile's required time by
  up to 9 ps at the ECO (``ff hold -9.3`` on 12 ends, ``fec_data[88]``), which the ECO padded
  with 22 to 25 more.
- The share of 43 ps is the part's whole requirement with the ECO's 2 ps and 4 ps for the
  rebuilt tree, and the port buffers carry it alone. On placement P the tile's east outputs
  took 51 hold buffers: 6 delay cells beside their port buffers and 10 from the clock tree
  stage's repair, 37 from the routing stage's and 4 from the ECO's. The part's top pads no
  east output, and the 16-lane top pads lanes 8 to 15 only.
- Moving the tile's port buffers into placement, ahead of its setup repair (build A), removed
  the 4 placement hold buffers, but that repair then left the scan enable's feedthrough
  87.8 ps short at placement and the tile with 28.1 ps of setup at SS against 34.3 ps, and
  the tile took 861 hold buffers. It was dropped, and the design review's finding E4 records
  why. Keeping placement's repair off
  the 16 scan inputs' nets removed them instead: ``Inserted 4 hold buffers`` in release 1.4's
  placement log, none in lane run 008's.
- The top's stage credits of 5 and 9 ps left the ECO nothing to pad on the east outputs at
  either top (``eco`` column 0 in ``make hold-budget``).

Lane run 008, array run 007 and array8 run 002
----------------------------------------------

``make hold-budget`` on release 1.4's layouts, rebuilt from commit 7719c2f, by interface and
stage (tile; 16-lane top; part's top)::

    interface      placement  clock tree  routing  eco  all
    west inputs            0         567        0    0  567
    scan shift             4          31       31    0   66
    internal               0           4       19    0   23

    east outputs                     2585       23    0  2608
    scan shift                         82       13    2    97

    east outputs                       45      452    0   497
    scan shift                         42       15    0    57

On these layouts, tile::

    interface      placement  clock tree  routing  eco  all
    west inputs            0         447        0    0  447
    east outputs           0          10       37    4   51
    scan shift             0          40       28    7   75
    internal               0           0        3    0    3
    west input bits by hold buffers in their chain: 1: 362, 2: 29, 3: 9

16-lane top::

    interface      clock tree  routing  eco  all
    east outputs          664        0    0  664
    scan shift            106       17    2  125
    internal                3        1    0    4
    east output hold buffers by lane (16 lanes): 8: 66, 9: 73, 10: 67, 11: 68, 12: 94, 13: 96, 14: 100, 15: 100

8-lane part::

    interface      clock tree  routing  eco  all
    east outputs            0        0    0    0
    scan shift             50       16    2   68
    internal                1        0    0    1
    east output hold buffers by lane (8 lanes): none

The 664 east hold buffers that remain are on lanes 8 to 15 of the 16-lane top, whose bits ask
55.1 to 59.8 ps at FF on these layouts, beyond the tile's 43 ps. ``make east-hold`` on the new
layouts gives, by the flow's timer at FF, 30.8 to 35.5 ps for lanes 0 to 7 and at most 27.7 ps
at the part, so no bit there is padded at the top.

=================================  ==============  ==============  ==============  ==============
figure                             release 1.4     this run        release 1.4     this run
                                   16 lanes        16 lanes        8 lanes         8 lanes
=================================  ==============  ==============  ==============  ==============
hold buffers, tile                 656             576             656             576
hold buffers, top                  2,705           793             554             69
hold buffers, east outputs         2,608           664             497             0
hold buffers with the tiles        13,201          10,009          5,802           4,677
placed cells, tile                 24,734          24,511          24,734          24,511
placed cells, top                  21,459          18,926          11,319          11,135
placed cells with the tiles        417,203         411,102         209,191         207,223
tile setup at SS, hold at FF       +34.3, +2.6     +38.6, +2.1     as 16 lanes     as 16 lanes
top setup at SS, hold at FF        +72.3, +4.2     +51.7, +2.7     +37.5, +2.5     +110.2, +3.1
flat timing setup, hold            +34.3, +2.6     +30.6, +2.1     +34.3, +2.5     +40.6, +2.1
views against flat timing          2.9 ps          3.1 ps          2.9 ps          3.1 ps
insertion, late at SS              587.7 ps        589.6 ps        387.9 ps        397.6 ps
skew                               71.5 ps         74.1 ps         35.4 ps         45.6 ps
tile insertion, spread             159.1, 17.3     156.6, 15.2     as 16 lanes     as 16 lanes
SLVT share, top                    0.28%           0.32%           0.25%           0.25%
=================================  ==============  ==============  ==============  ==============

The worst setup path at SS of both tops runs from lane 0's tile to an error counter of the
strip in both layouts (16 lanes 51.7 against 72.3 ps, 8 lanes 110.2 against 37.5 ps), where
the top's placement of the strip's counters moved with the rebuilt views. The
flow's tile and top figures come from the final reports of the stages, the flat timing,
views, insertion, skew and SLVT figures from ``make checks`` and ``make checks8`` on these
layouts (the extraction and IR-sum scripts need sign-off's output and ran in release 1.5's
run). Release 1.4's come from its record. The top's latest sink is a flop of the strip
(589.6 ps late at SS), not a tile register: the tile's new tree is 1.9 ps faster at SS (mean
153.4 against 155.3 ps), and the strip's branch of the top's tree came 1.9 ps later.

The neighbours' windows
-----------------------

Worst slacks of the array's ports in ``func``, timed here with sign-off's timer on the flow's
extraction with the tiles as their views and the project's constraints, before (release 1.4's
layouts, rebuilt) and after (these layouts). The hand-off check of release 1.5 reads them from
the resolved constraints; its figures are in release 1.5's record.

============================  =============  =============  =============  =============
window                        16 lanes       16 lanes       8 lanes        8 lanes
                              before, ps     after, ps      before, ps     after, ps
============================  =============  =============  =============  =============
FFE earlier (west hold) SS    71.7           66.3           81.4           71.3
FFE earlier (west hold) TT    46.3           44.7           59.9           50.1
FFE earlier (west hold) FF    32.6           32.4           44.9           37.8
FFE later (west setup) SS     180.2          189.3          227.7          233.1
FEC earlier (east setup) SS   163.8          197.6          199.5          207.2
FEC earlier (east setup) FF   334.7          352.6          354.6          353.2
FEC later (east hold) SS      131.3          134.5          125.4          147.7
FEC later (east hold) FF      54.6           54.8           53.2           64.8
============================  =============  =============  =============  =============

The east windows hold or widen. At SS the east outputs of lanes 0 to 7 lost the top's hold
buffers, which had slowed them, and the tile's delay cells hold what the bits need at FF and
no more. The FFE's early window narrows by up to 10.1 ps at SS and 7.1 ps at FF in the part,
and by 5.4 ps at SS in the 16-lane top. That is the tile's west inputs carrying less surplus
hold on placement P: 447 hold cells behind their port buffers against 567, 362 of the 401 bits
with one. The tile's own west share (-34 ps) is unchanged, and the part's window is set by the
tile's west hold slack, not by its trunk.

Not done and weaknesses
-----------------------

- The tile's hold buffers depend on its placement by more than the east share costs (P0
  against release 1.4). The tile's fall from 656 to 576 is placement P's 127 fewer less the
  share's 47, so it comes from the placement, not from the share, and another change of the
  tile may move it back. The arrays' fall comes mostly from the top's east hold buffers.
- The 16-lane top keeps 664 east hold buffers on lanes 8 to 15. Taking them into the tile
  costs more in 16 and 8 tiles than they are (builds B, C and P74).
- The share rests on the flow's timer. Sign-off's timer asks at most 8.3 ps of the rebuilt
  tops at FF and nothing at SS, so sign-off sees the east outputs with that much more hold.
- Builds A to D, P0 and P74 were not taken through sign-off or the project's scripts.
- The 0.4 fF load bound is derived, not checked by a script (design review, E6).
