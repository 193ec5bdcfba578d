Lane 004: clear pin edges, a truer abstract, and the tile's sign-off again
=========================================================================

The top's whole sign-off run of array 002 failed routing (672 markers), LVS (16 shorts) and DRC
(21 V4 spacing errors), all at tile pins. Two causes lay in the tile.

- The tile's router reached many pins by a via on the pin itself and ran on M3 or M4 along
  the tile's edge (``ffe_data[352]``: a V34 at x = 0.045 um, then M3 up the edge). The top's
  wire to the same pin then met the tile's wires of the neighbouring pins.
- The abstract's writer merges nearby shapes. Its obstructions covered whole rows of pins
  (an M5 block from x = 21.3 to 43.3 um along the south edge, over the chain column) and the
  top's router left 48 violations at the pins, which it could not see were the tile's.

Changes
-------

- Routing (commit adaca3d): a band of 0.5 um along each edge carries only that edge's pin
  layer (M4 on the west and east, M5 on the south and north), as routing obstructions made in
  the routing stage. Every pin's wire now runs straight in before it turns.
- Abstract (commits adaca3d and f3c0236): the LEF keeps the writer's obstructions in the
  interior, and takes the real shapes in the outer 1 um on every layer from M2 up, and within
  0.3 um of each pin's wiring on the pin's layer. Each pin grows by its net's wires on its layer
  that connect to it (via enclosures included), so that no shape of the pin's own net stands
  as an obstruction against the top's wire.

A first try grew each pin only by the wire that overlapped it, cut at the 1 um line. The
top routed with no violation, but sign-off's routing check then found 14,370 end-of-line
keepouts: at 0.58 um from the edge, where the pin's own via enclosure had been written as an
obstruction, and at 1.0 um, where a long pin wire ended against the cut obstructions. The
openroad detailed-route check on lane 0 of the routed top (a box from y = 40 to 172 um) found
1,055 markers with that abstract and none with the final one.

Tile figures
------------

The tile's cells and timing barely moved. Whole sign-off run on commit adaca3d,
``signoff run signoff/dfe_lane.toml -j 4 --record`` (27 minutes)::

    PASS  routing      6 of 6 items passed, 315 s
    PASS  drc          3 of 3 items passed, 1533 s
            note: 13094 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1611 s
    SIGNOFF PASS dfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

==============================  ===============  ===============
figure                          lane 003         lane 004
==============================  ===============  ===============
setup slack, func, SS           +41.4 ps         +40.9 ps
hold slack, func, FF            +7.7 ps          +8.5 ps
clock latency, SS               153.9 ps         154.0 ps
port-register skew              6.8 ps           7.1 ps
placed cells                    25,638           25,646
utilization                     52.1%            52.1%
power, workload                 19.03 mW         19.04 mW
static IR drop                  0.40%            0.41% (2.9 mV)
wire length                     156,305 um       156,275 um
==============================  ===============  ===============

The abstract now takes about 3 minutes to write, against seconds before, because every net's
shapes are read in Tcl. Not judged here: the abstract's shapes against the GDS, which the top's
LVS and DRC cover on the merged layout.
