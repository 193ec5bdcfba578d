Array 006 and lane 007: one hold budget across the tile boundary
================================================================

Release 1.1 (commit e26e0dd) was signed off with 41,202 hold buffers in the array: 1,981 in
each of the 16 tiles and 9,506 in the top, about a tenth of its 438,505 placed cells. This
record accounts for them on release 1.1's own layouts, derives one hold budget for the west
inputs from that accounting, and gives the runs that decided the flow of release 1.2 (lane run
007 and array run 006). A hold buffer is a cell that hold repair inserted (its name starts with
``hold``); its stage is the first stage whose DEF holds it.

The accounting is ``make hold-budget`` (scripts/hold_budget.mk, with
scripts/hold_buffers.py, hold_stage_slack.tcl, hold_loss.py and hold_budget.py). For release
1.1 it ran in a checkout of e26e0dd with those scripts added, on the layouts of the release's
clean run, so that the constraints were the release's own. All hold figures are at FF on
sign-off's extraction unless a row says otherwise.

Release 1.1: where the hold buffers went
----------------------------------------

By stage and cell (the cell is the one in the final netlist, so a buffer that a later stage
resized counts under its last cell):

===========  =====  =====  =====  =====  =====  =====  ==============================
stage        BUFx2  HB1    HB2    HB3    HB4    all    level
===========  =====  =====  =====  =====  =====  =====  ==============================
placement    208    115    92     0      0      415    tile
clock tree   0      638    45     80     348    1,111  tile
routing      0      455    0      0      0      455    tile
ECO          0      0      0      0      0      0      tile (passed through)
clock tree   0      630    3,312  2,036  412    6,390  top
routing      0      553    22     17     5      597    top
ECO          0      460    1,944  115    0      2,519  top
===========  =====  =====  =====  =====  =====  =====  ==============================

By interface, from where the chain of buffers starts and what it ends at:

================  ======  ======  ===============================================
interface         tile    top     note
================  ======  ======  ===============================================
west inputs       881     7,433   tile: 319 bits with two cells, 81 with three;
                                  top: 4,666 bits with one, 1,382 with two
east outputs      0       1,915
register port     0       0
chain hops        2       0
scan shift        629     158     to a scan flop's SI, or from a scan port
internal          469     0       register to register in mission mode
================  ======  ======  ===============================================

Each west input was padded twice: 2.2 cells a bit in the tile, for a minimum input delay of 0
at its pin and a repair margin of 10 ps, and 1.2 cells a bit at the top, for a margin of 8 ps
and the allowance of 19 ps. The tile's placement stage, which repaired hold on ideal clocks,
put a BUFx2 on 400 of the west inputs, which then served as their port buffer; the clock tree
stage added a delay cell behind it.

Release 1.1: the west inputs' requirement
-----------------------------------------

The worst hold path from each west input, split into its parts (scripts/hold_budget.py, ps,
min / mean / max over the paths). The requirement is the capture clock against the reference
that the input delay counts from, plus the hold time (or, at the top with the views, the
tile's hold arc) and the uncertainty; the data side is the input's drive, the wires and the
cells.

==================================  ==================  ==================  ==================
part                                tile alone (401)    top, views (6,416)  flat (6,416)
==================================  ==================  ==================  ==================
capture clock against reference     9.6 / 13.3 / 16.9   -58.4 / -51.5 / -45.1  40.3 / 50.9 / 60.9
hold time or tile hold arc          5.9 / 6.3 / 6.8     33.3 / 46.3 / 55.2  5.9 / 6.3 / 6.8
uncertainty                         8.0                 8.0                 8.0
credit for the common clock path    0                   0                   0
input delay and drive               0.5 / 0.8 / 1.3     0.4 / 0.6 / 4.3     0.4 / 0.6 / 4.3
wires                               0.0 / 0.2 / 1.7     0.2 / 0.4 / 2.7     0.2 / 0.5 / 2.8
slack                               11.3 / 20.1 / 31.8  27.0 / 33.4 / 43.9  13.0 / 19.4 / 29.8
repair margin, allowance (settings) 10, 0               8, 19               n/a
==================================  ==================  ==================  ==================

The kit's cells gave, on those paths: BUFx2 9.6 to 11.2 ps, HB1 11.3 to 12.7, HB2 16.9 to
20.4, HB3 25.5 to 26.5 and HB4 34.0 (means by path and level).

The capture clock lies 13 ps after the tile's reference in the tile alone, and 51 ps after the
array's in flat timing. The difference is the top's clock trunk: both ends take the 5% derates
(the reference early, the capture register late) over some 270 ps of trunk to the tile pin,
which no common path credit reduces, since the reference of an input delay is no launching
register. The tile alone cannot see that part, so its budget of 0 left flat timing to the top,
which took it with the allowance; and the views count from the strip's flops, which come after
the tiles' registers, so they were lenient on the west inputs by that offset.

Release 1.1: loss from each stage's estimate to the final extraction
--------------------------------------------------------------------

For every end within 30 ps of the margin at a stage, the stage's slack on its own estimate
less the final slack on sign-off's extraction, over the ends whose final path holds no hold
buffer of a later stage (scripts/hold_loss.py; ps, positive where the final is worse). The
stages' sessions held both corners, as the repair had them; the final one holds FF alone, as
sign-off does, and the row "two corners" is the final layout timed with both.

===========  ===============================  =====  =====  =====  =====  =====  ======
level        stage and estimate               ends   mean   p95    p99    max    min
===========  ===============================  =====  =====  =====  =====  =====  ======
tile         placement, ideal clocks          2,548  2.2    11.9   13.9   17.6   -35.4
tile         clock tree, placement wires      3,764  -0.1   2.0    3.9    7.3    -12.2
tile         global routes                    4,171  0.1    2.4    4.5    9.7    -7.8
tile         two corners                      4,250  0.2    1.6    1.6    1.6    0.0
top          clock tree, global routes        2,406  -9.4   1.5    5.6    10.6   -43.5
top          global routes                    2,392  -8.2   1.7    5.9    15.2   -28.6
top          detailed routes, extracted       3,907  -5.5   1.1    1.1    1.2    -15.7
top          two corners                      1,851  0.4    1.1    1.1    1.1    -0.4
===========  ===============================  =====  =====  =====  =====  =====  ======

The ECO times on the same extraction as sign-off (0 of 64,616 signal nets differ, array run
005), so its only loss is that of the two corners. At the top the ECO's own resizing of 2,365
cells makes the detailed-route row read better than the layout was before it.
