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

Builds
------

Each build ran ``make lane-all lane-views`` and then ``make array-all`` at 6 to 8 threads in a
folder of its own, from one commit's flow with the change in the row; the top took the
tile's views of the row above it. Hold buffers are counted as above, hold is the stage's
final slack at FF on the final extraction.

=====  =========================================================  ======  ======  =========================================
build  change                                                     tile    top     outcome
=====  =========================================================  ======  ======  =========================================
L1     tile: no hold repair at placement; margins of the p99      681     n/a     hold +4.0 ps; 457 port buffers sized for
       loss (4, 5 and 2 ps); input port buffers sized for hold                    hold, 414 of them to HB4
L2     tile: margins of the p95 loss (2, 3 and 2 ps)              489     n/a     hold +3.1 ps
L3     both: repair pads only the ends under the margin; the      90      n/a     hold +2.6 ps, setup +32.2 ps; one delay
       ECO repairs hold under its margin                                          cell a west bit, the port buffer
A1     top on L3: no west allowance, margins 2, 2 and 2 ps        90      2,450   flat timing missed hold by 22.7 ps on the
                                                                                  west inputs; east outputs 2,344
A2     top: strip arm one repeater shorter, allowance of the      90      15,337  strip 47.0 ps late at FF; the west
       strip's offset and the views' error on both sides                          allowance of 51 ps padded twice
A3     top: arm as before, the same allowance                     90      14,284  west inputs 11,866, two cells a bit
L4     tile: west inputs' minimum input delay -34 ps              656     n/a     hold +2.6 ps, setup +34.3 ps
A4     top on L4: no west allowance; east outputs' allowance      656     2,570   flat timing passed in func; in shift a
       only where flat timing is the stricter                                     reset pin missed hold by 129.7 ps;
                                                                                  insertion 595.7 ps against 595
A5     top: strip arm with one and with two more repeaters        656     n/a     insertion 598.8 and 611.8 ps
A6     top: strip's tree from BUFx12f up                          656     2,703   insertion 589.2 ps; flat timing and the
                                                                                  views comparison pass
A7     top: strip's arm leaving the trunk one repeater earlier    656     n/a     insertion 615.1 ps
=====  =========================================================  ======  ======  =========================================

L4 and A6 are lane run 007 and array run 006; a rebuild of both in ``build/`` from the
committed flow gave the same netlists byte for byte.

Findings
--------

Hold repair at placement, before the tree. Refuted as useful: on ideal clocks it put a BUFx2
on 400 west inputs, which the tree stage then padded again, and its loss to the final
extraction was 11.9 ps at the 95th percentile and 17.6 ps at most, against 2.0 to 2.4 ps for
the later stages.
Placement now repairs setup alone. It still inserts 4 hold buffers, which the router's setup
repair adds where its own moves break hold.

Margins at the measured loss. Confirmed. With the 95th percentile of each stage's loss as its
margin, and the tail left to the next stage, both levels end at +2.2 to +2.6 ps at FF with no
ECO repair needed, against +8.4 to +8.5 ps at margins of 8 to 10 ps.

Padding only the ends under the margin. Confirmed, and the largest single gain: the tile's
repair without it padded ends that already met the margin, 489 hold buffers against 90 with
it at the same margins (L2, L3).

One delay cell sized for the need. Confirmed for the input ports: the tile's input buffers
now take the delay cell that their hold needs, so that a west input's first 33 ps cost no
cell of their own. Refuted for the remaining chains: the tile's 149 chains of two or three
hold cells need 31 to 45 ps at FF, more than the kit's largest delay cell gives (HB4, 29 to
35 ps by load), so none could be merged into one.

The strip's offset. The strip's flops follow the tiles' registers by 28.3 ps at FF and 29.1 ps
at SS in array run 006 (14.7 and 6.9 in release 1.1), nearly the same at both corners, most of
it in the clock gate and gate buffer on the strip's branches. Neither a shorter or longer arm
(A2, A5) nor one that leaves the trunk earlier (A7) brought the strip earlier: each made it
later, so the arm stays as it was. The offset no longer costs the west inputs anything,
since the tile takes their requirement and the top's repair has no west allowance; it makes
the views strict on the east outputs, where the top pads 2,608 bits.

The split of the west requirement. The tile's own timing cannot see the 27 ps that the 5%
derates take over the top's trunk (A1: flat timing 14.2 to 32.0 ps worse than the tile alone,
by lane), so either level must add about one cell a bit. The tile takes it, with a minimum
input delay of -34 ps (specification, Timing budgets); the top pads none, and its views and
flat timing both pass.

The shift mode's reset pins. A4 showed that the shift constraints timed hold from
``core_rst_n`` into its synchronizer's first stage, which mission mode leaves out and the
flow never repairs; the strip's tree put that flop late enough to miss by 129.7 ps. The
shift constraints now take that hold out as mission mode does.

The registers behind clock gates in shift. The project's flat timing was said to leave them
untimed. Refuted on release 1.1's and this run's layouts: the router's timer passes the clock
through a gate whose test enable is held high, and all 28,691 registers behind the array's
gates had hold checks in both modes. The check now counts them and fails on any left
untimed, and its self-test, which stops every gate's clock arc, sees it refuse.

The top's port buffers. The first sign-off of array run 006 failed its electrical check on
one port: ``core_rst_n`` met its synchronizer's first stage with no buffer between. The
routing stage's setup repair had taken the port's buffer away; in release 1.1 a buffer of
the same repair had stood there instead. The routing stage and the ECO now put a buffer back
on any port that meets logic, and both check that every port meets buffers alone.

Results
-------

Hold buffers of lane run 007 and array run 006, by ``make hold-budget`` on their layouts:

===============  ==============  ==============  =============================================
interface        tile            top             note
===============  ==============  ==============  =============================================
west inputs      567             0               the tile: one delay cell beyond the HB4 port
                                                 buffer on 251 bits, two on 131, three on 18
east outputs     0               2,608
scan shift       66              97
internal         23              0
all              656             2,705           array: 16 x 656 + 2,705 = 13,201
===============  ==============  ==============  =============================================

By stage, the tile's 656 came 4 at placement, 602 at the tree and 50 at routing, with the ECO
passing the routed layout through; the top's 2,705 came 2,667 at the tree, 36 at routing and
2 in the ECO, which found hold 1.9 ps against its 2 ps margin. The west inputs' split after
the change (ps, min / mean / max):

==================================  ====================  ====================  ====================
part                                tile alone (401)      top, views (6,416)    flat (6,416)
==================================  ====================  ====================  ====================
capture clock against reference     8.5 / 13.1 / 17.2     -70.8 / -63.7 / -56.9  39.2 / 50.9 / 61.9
hold time or tile hold arc          -4.6 / 4.3 / 6.6      11.5 / 19.6 / 26.6    -4.6 / 3.4 / 6.6
input delay and drive               -33.2 / -33.1 / -32.8  0.6 / 0.6 / 3.6      0.6 / 0.6 / 3.6
slack                               6.0 / 13.0 / 21.0     34.1 / 48.2 / 63.0    6.8 / 20.9 / 35.6
==================================  ====================  ====================  ====================

The loss from each stage's estimate to the final extraction, on the new layouts, stayed near
the margins: tile 2.1 ps at the 95th percentile after the tree and after the global routes,
top 2.5 and 1.6 ps, and 0.3 and 0.8 ps between the two-corner session and sign-off's.

At sign-off, before (release 1.1, lane run 006 and array run 005) and after (lane run 007 and
array run 006, the runs that renewed runs/signoff.csv):

==============================  =====================  =====================
figure                          release 1.1            release 1.2
==============================  =====================  =====================
hold buffers, tile and top      1,981 and 9,506        656 and 2,705
hold buffers, array             41,202                 13,201 (32%)
placed cells, tile and top      25,646 and 28,169      24,734 and 21,459
placed cells, array             438,505                417,203 (estimate 395,000)
cell area, tile and top         3,740.7 and 2,652.5    3,706.3 and 2,179.6 um2
cell area, array                62,504 um2             61,481 um2
power on the workload           19.04 and 314.8 mW     18.90 and 311.9 mW
setup at SS, tile and top       +40.9 and +84.3 ps     +39.7 and +72.4 ps
hold at FF, tile and top        +8.5 and +8.4 ps       +2.6 and +4.2 ps
static IR drop, tile and top    0.41% and 1.95%        0.57% (VDD) and 1.76% (VSS)
flat timing, setup and hold     +40.6 and +8.4 ps      +34.3 and +2.6 ps
views against flat timing       3.2 ps                 2.9 ps
insertion and skew              566.1 and 47.8 ps      587.7 and 71.5 ps
==============================  =====================  =====================

The array's power is 3.0 mW less, 0.9%: the hold cells were a small share of it, since they
switch only with their data and mostly on the west inputs, whose buffers and registers
remain. The top's combinational power fell from 7.8 to 7.1 mW. The
tile's IR drop rose from 0.41% to 0.57% on VDD, inside its 1% share; the top's fell.

Sign-off of lane run 007 gave ``SIGNOFF PASS dfe_lane: 27 passed`` with the record written.
The first sign-off of array run 006 failed its electrical check (the port buffer above); the
second failed ``constrained`` on the shift constraints' reset pins, whose hold they cut without
a bound, and passed all else (``28 passed; failed: constrained``). With a bound of one shift
period added, the constraint checks passed again (``constrained 19 of 19``, ``exceptions 3
of 3``, ``sdc 21 of 21``, ``clocks 10 of 10``, ``slack 36 of 36``) and renewed their figures.
The release's clean run is in runs/release_1_2_signoff.rst.

Not done
--------

- The east outputs keep 2,608 hold cells at the top. The tile's east output buffers could be
  sized for that hold as its west input buffers are, at no count, but that needs a hold share
  for the east outputs at the tile's pins, and was not tried.
- The strip stays 28 ps after the tiles' registers; no arm tried brought it earlier.
- The 4 hold buffers that the tile's placement still inserts were not traced further.
