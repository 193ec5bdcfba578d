Array 001: first placement of the top
=====================================

The top was synthesized with the tile as a macro of its provisional SS view, floorplanned
from the tile's outline (``make array-place``, 4 threads), and placed with its 16 tiles in
a column.

=============================  =========================================
figure                         value
=============================  =========================================
top's own cells, synthesis     5,325 (1,091 flops, 35 clock gates)
placed logic cells             7,317 (16 lockup latches, about 1,500
                               repair buffers)
port buffers                   8,147
die                            82.026 x 2114.64 um, lane pitch 129.6 um
setup WNS at SS, clk           +82.2 ps
setup WNS at SS, reg_clk       +1649.0 ps
hold WNS at SS, clk            +36.9 ps
=============================  =========================================

Before setup repair the error-counter paths from tile 0's ``rpt_out_count`` into the
saturating adders were at -218 ps on 512 endpoints; repair brought them to +82 ps. Repair had
first put about 1,000 buffers on the chain hops between tiles, which could only be legalized
in the margins; the hops are now marked do-not-touch, and the placer's own repair is off so
that the port buffers survive.

The chain hops were timed through the tile's provisional view, written before the tile has a
clock tree: ``req_out_valid`` shows 234 ps of slew and 416 ps of delay into 5 fF, and the worst
hop has +106 ps. Clocks are ideal; the clock tree, routing and the TT and FF corners were not
run.
