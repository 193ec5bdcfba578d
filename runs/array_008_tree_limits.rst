Array 008 and array8 003: the top's clock trees built to their limits
=====================================================================

The top's settings gave the tree builder a skew limit of 0.020 and a sink slew limit of 0.075
for the strip's tree (below the trunk's tap) and for the ``reg_clk`` tree. The builder reads
both in the libraries' time unit, ps, as every other time of the flow is given. It warned that
no tree could keep them and built its leaves to the least slew that the cells allow (an aim of
9.8 ps), and it read the skew limit as 0, which asks for a balanced tree. Release 1.5's tops
were built that way. This record gives the mend, the check that fails on the old settings, the
choices measured again under the mended limits, and the new layouts: array run 008 and array8
run 003 (commit aac02de, built from an empty build folder in the working checkout). The tile
is unchanged: lane run 008, rebuilt into the same netlists, DEFs and views. Figures are the flow's final
reports on the final extraction unless a row names another source.

The check
---------

Both levels' clock tree stages now fail where the tree builder warns that it did not keep a
limit that it was given (the warnings are listed in the tool notes), and the top's clock tree
stage measures the slew at every register clock pin of its own logic on its global routes and
fails over the limit. On the former settings, rebuilt from release 1.5's placement, the first
check failed the 16-lane top's clock tree stage on the builder's warning that no tree could keep
the slew limit. The tile's stage, which gives only a skew limit of 40 ps, passes.

The sink slew limit
-------------------

The strip's rows leave the tree builder no room for clock cells, so its leaf buffers stand in
the margins and the channel beside the strip, up to 70 um from their flops. The builder aims
its leaves at the limit only where rows have room, and says nothing where they have none. At
the old aim of 9.8 ps it built many small leaves (4 to 6 flops), six levels deep, and the worst
register clock pin read 26.9 ps at TT. Builds of the 16-lane top from the same placement, with
the skew limit at 20 ps (worst register clock pin of the top's own logic, once extracted):

=====================================  ==========  =============  ==============  ================
build                                  leaf flops  worst pin, TT  insertion, SS   result
                                       at most     (sign-off 60)  late (cap 595)
=====================================  ==========  =============  ==============  ================
release 1.5's settings (0.020, 0.075)  6           26.9 ps        589.6 ps        stage fails
sink slew 75 ps                        37          74.3 ps        530.0 ps        over 60 ps at TT
sink slew 50 ps                        37          74.3 ps        n/a             the same tree
sink slew 35 ps                        n/a         59.6 ps        n/a             no margin
sink slew 25 ps                        20          47.0 ps        n/a             over its limit
sink slew 40 ps, 16 flops a leaf       16          42.8 ps        536.3 ps        over its limit
sink slew 40 ps, 8 flops a leaf        8           29.9 ps        536.8 ps        kept
=====================================  ==========  =============  ==============  ================

"Over limit" means the slew check of the clock tree stage fails on its global routes at SS:
47.8 ps against 40 with 16 flops a leaf, 63.5 ps against 30 at 30 ps alone. With at most 8
flops a leaf and 40 ps the worst pin reads 38.2 ps on the global routes, and 29.9 ps at TT
once extracted (34.1 ps at the part). The top keeps that setting.

Choices measured again
----------------------

Each of these was decided under the wrong limits. The builds are 16-lane tops from the same
placement with the kept tree settings, judged on the clock tree stage's global routes at FF
(strip: the strip's mean flop arrival less the tiles' mean register arrival):

- Smallest tree buffer. With BUFx8 added to the list the slew check failed (41.1 ps against
  40). The tree keeps BUFx12f as its smallest buffer.
- The strip's arm. It keeps one repeater fewer than the lane pitches it spans. With one more
  repeater the strip came 0.9 ps earlier (+14.8 against +15.7 ps) and the insertion 8.1 ps
  later (560.9 against 552.8 ps). With one fewer, built with the 75 ps tree, the strip came
  12.4 ps later.
- The balancing step. The 16-lane top's strip now comes after the tiles' registers at FF, so
  no delay buffer goes in. The part's strip came 6.4 ps short at its clock tree stage, took
  one buffer and ends 2.7 ps after the tiles' registers once extracted. The step stays at 6 ps.
- The east outputs' share (43 ps in the tile's constraints). Measured again on the kept trees
  with the tile rebuilt at a share of 21 ps, the part's requirement (15.8 ps, below) with the
  same margins as before. The tile then had 540 hold buffers (6 east) against 576 (51 east),
  the 16-lane top 2,200 (1,943 east) against 133 (none east), and the part's top 57 against
  72. At 16 lanes that is 10,840 hold buffers against 9,349. At 8 lanes it is 4,377 against
  4,680. The 16-lane array is the larger, so the tile keeps 43 ps. Neither top now pads an
  east output: the bits that ask more than 43 ps are held by the tile's own surplus.

What the tops ask of the east outputs
-------------------------------------

``make east-hold`` on the new layouts, by the flow's timer, at the lane that asks most (worst
bit of that lane), in ps:

==========================================  ===========  ===========  ===========  ===========
part                                        16 lanes FF  16 lanes SS  8 lanes FF   8 lanes SS
==========================================  ===========  ===========  ===========  ===========
reference after the lane's registers        17.7         -3.9         3.3          -10.8
derates on the reference and the trunk      42.0         54.3         27.0         37.3
the top's port buffer and wire              -18.5        -37.0        -18.5        -37.1
views against the tile's own timing         4.1          9.3          4.1          9.3
what the top asks of the tile pin           45.3         22.7         15.8         -1.2
release 1.5's layouts                       67.1         64.0         36.2         20.8
==========================================  ===========  ===========  ===========  ===========

The lane that asks most is lane 14 of the 16-lane top and lane 6 of the part. Lanes 8 to 15 of
the 16-lane top ask 42.6 to 45.3 ps at FF, lanes 0 to 7 14.9 to 19.8 ps. Both modes ask the
same. Sign-off's timer asks nothing of either top (-4.3 ps at the 16-lane top's FF, -16.2 ps
at the part's).

The strip's offset and the block's tree
---------------------------------------

============================================  ===============  ===============  ===============  ===============
figure                                        16 lanes before  16 lanes after   8 lanes before   8 lanes after
============================================  ===============  ===============  ===============  ===============
strip after the tiles' registers, SS          +23.2 ps         -3.4 ps          +4.5 ps          -4.2 ps
strip after the tiles' registers, FF          +25.0 ps         +11.0 ps         +12.0 ps         +2.7 ps
insertion, late at SS (cap 595)               589.6 ps         536.8 ps         397.6 ps         385.7 ps
register spread, strip and tiles, SS          62.7 ps          27.6 ps          39.8 ps          36.1 ps
strip tree levels (and reg_clk's)             6 (9)            3 (3)            5 (6)            2 (2)
worst register clock pin, TT                  26.9 ps          29.9 ps          29.1 ps          34.1 ps
hold buffers in the top (east outputs)        793 (664)        133 (0)          69 (0)           72 (0)
hold buffers with the tiles                   10,009           9,349            4,677            4,680
setup at SS, hold at FF (flow)                +51.7, +2.7 ps   +81.7, +2.2 ps   +110.2, +3.1 ps  +39.3, +5.4 ps
============================================  ===============  ===============  ===============  ===============

"Before" is release 1.5's layouts rebuilt from commit 899eb5a in a separate checkout (array
run 007 and array8 run 002, equal to release 1.5's). The part's setup fell by 70.9 ps on a path
from tile 0's report output into an error counter behind a clock gate: the gate hangs off the
strip's tap, so the shallower tree leaves the gated flops earlier than the others. That path's
slack has moved with the strip's placement before: it was 37.5 ps in release 1.4 (array run
007).

Sign-off
--------

The sign-off runs on these layouts, and what they left open, are in
runs/array_008_signoff.rst.
