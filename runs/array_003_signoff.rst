Array 003: the top's first passing sign-off run
===============================================

The top was rebuilt (``make array-all THREADS=8``) against the tile views of lane run 004,
whose abstract gives the real shapes at the tile's edges and around each pin's wiring, and
with its west inputs padded for the hold that flat timing reads (commits f3c0236 and 4b104dd).
The router ended with no violation, against 48 in array run 002. The whole sign-off run,
``signoff run signoff/dfe_array.toml -j 6 --record`` (95 minutes, beside a CI run), gave::

    PASS  lvs          7 of 7 items passed, 1130 s
    PASS  slack        36 of 36 items passed, 1397 s
    PASS  routing      6 of 6 items passed, 4240 s
    PASS  drc          3 of 3 items passed, 5647 s
            note: 166706 markers lie in 13 rules that stock blocks break too, and are not judged
    SIGNOFF PASS dfe_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Hold of the west inputs
-----------------------

The project's flat timing first missed hold by 3.3 ps at FF on 84 west inputs (TNS -288.5 ps).
Flat timing counts the port budgets from the mean clock arrival over every flop, 15 ps
earlier than over the top's flops alone, which the views give, and the views' hold arcs were
6 ps short of flat timing on those inputs. A global hold margin of 26 ps still left -1.9 ps,
since 8 ps went between global and detailed routes. Repair now takes the west inputs 30 ps
earlier than the constraints do, and flat hold went to +2.5 ps, then +4.3 ps on this layout.

==============================  ===============  ===============
figure                          array 002        array 003
==============================  ===============  ===============
setup slack, SS (sign-off)      +89 ps           +85.9 ps
hold slack, FF (sign-off)       +5.8 ps          +3.4 ps
flat hold, FF (own script)      -1.9 ps          +4.3 ps
routing markers                 672              0
LVS shorts                      16               0
DRC errors judged               21               0
cells                           20,046           22,811
static IR drop                  1.46%            1.69%
power, workload                 313 mW           314.1 mW
==============================  ===============  ===============

The project's scripts on this layout: clock insertion 512.8 ps late-derated with 51.4 ps skew,
SLVT 0.25%, IR-drop sum 2.06% on VDD, scan shift and four-state simulation pass. The comparison
of the views with flat timing fails (65.1 ps against 10) and stays listed.
