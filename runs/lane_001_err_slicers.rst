Lane 001: sizing ERR_SLICERS from placed tiles
===============================================

The plan sets ``ERR_SLICERS`` within 8 to 24 so that the placed tile comes nearest 24,000
cells. The tile was synthesized and placed with scan flops and stitched chains at 16, 18,
20, 22 and 24 (``make lane-place``, 4 threads, outline 63.18 x 126.36 um), and at 22 again on
the final outline. Cell counts leave out the 1,382 taps and end caps.

==============  ===========  ============  ============  ===========
ERR_SLICERS     synthesized  placed cells  setup WNS     hold WNS
==============  ===========  ============  ============  ===========
16              21,287       22,298        +36.1 ps      +0.3 ps
18              21,584       22,776        n/a           n/a
20              22,082       23,133        +29.0 ps      +0.4 ps
22              22,443       23,675        +32.1 ps      +0.2 ps
24              23,119       24,339        +27.9 ps      +0.6 ps
22, final       22,443       23,675        +21.2 ps      +0.9 ps
==============  ===========  ============  ============  ===========

Setup is at SS with ideal clocks, 5% derates and 30 ps uncertainty, on placement-estimated
wires. The 18 run was not timed.

Each error slicer costs about 180 placed cells. 22 lands 325 cells under 24,000 and 24 lands
339 over, so 22 was chosen. The outline was then fixed at 61.884 x 123.66 um, where the placed
tile fills 49.9% of the core; the clock tree and repair are expected to bring the routed tile
near the 52% target.

The worst paths in every run are the same: ``u_regs.adapt_step`` through the shifted sign sum
and the 16-bit saturating add into ``u_table.gen_entry[*].accumulator``, 22 to 27 logic levels.
The clock was ideal, so skew and the gated accumulator clocks are not yet in these figures.
