Runs
====

One row per layout run that decided something. Setup is the worst slack at SS and hold the
worst at the corner named, in ps. Area is the cell area or count without taps and fill.

==========  ==========  ==========  =========  =========  ==========  ========  ====  ============================================
run         level       stage       setup WNS  setup TNS  hold WNS    overflow  DRC   area
==========  ==========  ==========  =========  =========  ==========  ========  ====  ============================================
lane 001    dfe_lane    placement   +21.2      0          +0.9 (SS)   n/a       n/a   3,622 um2, 23,675 cells, 49.9% of the core
lane 002    dfe_lane    routed      +35.1      0          +7.8 (FF)   0         0     3,740 um2, 25,638 cells, 52.1% of the core
array 001   dfe_array   placement   +82.2      0          +36.9 (SS)  n/a       n/a   7,317 logic cells and 8,147 port buffers
array 002   dfe_array   routed      +79.0      0          +6.9 (FF)   0         48    20,046 cells, 1,532 hold cells
lane 004    dfe_lane    routed      +40.9      0          +8.5 (FF)   0         0     3,741 um2, 25,646 cells, 52.1% of the core
array 003   dfe_array   routed      +75.2      0          +4.3 (FF)   0         0     22,811 cells
lane 005    dfe_lane    routed      +40.9      0          +8.5 (FF)   0         0     as lane 004; views written with derates, ECO passed through
array 004   dfe_array   routed      +56.9      0          +5.9 (FF)   0         0     21,028 cells, 3,812 hold cells
lane 006    dfe_lane    routed      +40.9      0          +8.5 (FF)   0         0     as lane 004; parasitics and views from sign-off's extraction
array 005   dfe_array   routed      +84.3      0          +8.4 (FF)   0         0     28,169 cells, 9,506 hold buffers; release 1.1
lane 007    dfe_lane    routed      +39.7      0          +2.6 (FF)   0         0     3,706 um2, 24,734 cells, 51.6% of the core, 656 hold buffers
array 006   dfe_array   routed      +72.4      0          +4.2 (FF)   0         0     21,459 cells, 2,705 hold buffers; release 1.2
array8 001  dfe_array8  routed      +38.2      0          +2.5 (FF)   0         0     11,319 cells, 554 hold buffers, 1,192.6 um2
rel 1.4     all three   signed off  +38.2      0          +2.5 (FF)   0         0     lane 007, array 006 and array8 001 rebuilt; SIGNOFF PASS at every level
lane 008    dfe_lane    routed      +38.6      0          +2.1 (FF)   0         0     24,511 cells, 576 hold buffers; east outputs' share 43 ps
array 007   dfe_array   routed      +51.7      0          +2.7 (FF)   0         0     18,926 cells, 793 hold buffers (664 east, lanes 8 to 15)
array8 002  dfe_array8  routed      +110.2     0          +3.1 (FF)   0         0     11,135 cells, 69 hold buffers, no east output padded
array 008   dfe_array   routed      +81.7      0          +2.2 (FF)   0         0     18,264 cells, 133 hold buffers (none east); trees to their limits
array8 003  dfe_array8  routed      +39.3      0          +5.4 (FF)   0         0     10,720 cells, 72 hold buffers (none east); trees to their limits
rel 1.6     all three   signed off  +41.4      0          +2.1 (FF)   0         0     lane 008, array 008 and array8 003 rebuilt; SIGNOFF PASS at every level
==========  ==========  ==========  =========  =========  ==========  ========  ====  ============================================

Release 1.3's run (runs/release_1_3_signoff.rst) rebuilt lane 007, array 006 and array8 001
from commit ff0c577 into the same netlists, DEFs and GDS records, so it has no row of its own.
Release 1.4's run (runs/release_1_4_signoff.rst, commit 1eb4797) rebuilt them once more, equal
to release 1.3's, and is the first with SIGNOFF PASS at all three levels. Its row gives the worst
setup and hold of the three levels (the part's). Lane 008, array 007 and array8 002 give the
tile part of the east outputs' hold (runs/array_007_east_hold.rst), with the flow's final
figures; release 1.5's run (runs/release_1_5_signoff.rst, commit 6852d0c) rebuilt them exactly
and signed off all three levels (SIGNOFF PASS). Array 008 and array8 003 build the top's clock trees to their skew
and slew limits (runs/array_008_tree_limits.rst) on lane 008; their first sign-off runs are
in runs/array_008_signoff.rst, and release 1.6's run (runs/release_1_6_signoff.rst, commit
195684e) rebuilt lane 008, array 008 and array8 003 exactly and signed off all three levels
(SIGNOFF PASS). Its row gives the worst sign-off setup and hold of the three levels, both the
tile's; the flow's figures of each layout are in its own row.
