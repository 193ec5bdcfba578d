Lane 002: clock tree, routing and the first sign-off run
=========================================================

The placed, stitched tile of lane 001 was taken through the clock tree, the port buffers,
repair at SS and FF, global and detailed routing, fill, extraction, the GDS and the hand-off
views with ``make lane-all THREADS=8`` (58 s from synthesis on), and then through one whole
sign-off run (``signoff run signoff/dfe_lane.toml -j 8``, 78 minutes).

Figures by stage
----------------

Clock arrivals are the midpoint of early and late at every rising-edge register, in ps, and
the spread is the largest minus the smallest. "Port off" is the largest distance of a port
register (599 of them) from the mean of that group. All rows but the last use estimated
wires, and the last uses extracted ones.

=======================  ========  =======  =======  =========  ======  ==============  =============
stage                    SS setup  SS TNS   FF hold  SS insert  spread  port off        cells, use
=======================  ========  =======  =======  =========  ======  ==============  =============
placement, ideal clock   +21.2     0        n/a      n/a        n/a     n/a             23,675, 49.9%
tree, before repair      -46.7     -1112.8  -23.5    163.7      12.2    2.6 SS, 5.6 FF
tree, repaired           +13.3     0        +10.0    163.7      12.2    2.6 SS, 5.6 FF
global routes, repaired  +24.6     0        +10.2    164.4      17.6    4.9 SS, 6.2 FF
routed, extracted        +35.1     0        +7.8     154.1      16.4    3.9 SS, 3.2 FF  25,638, 52.1%
=======================  ========  =======  =======  =========  ======  ==============  =============

On the routed tile the SS insertion runs from 146.3 to 162.6 ps, and the TT and FF port
registers lie within 2.2 and 3.2 ps of their means. Global routing ended without overflow (82
tracks short on 57 gcell edges after the first routes, none at the end, the tightest gcell at
104%), and detailed routing ended with no violation after five iterations. The worst setup path
at SS runs from ``u_resolve.decisions[30]`` through the error-margin adder to
``u_error.error_margin[2]`` (19 levels). The worst hold end at FF is
``u_error.error_levels[25]``, fed from ``u_resolve.fec_data[57]``.

Scan enable feedthrough
-----------------------

After the tree, the feedthrough from ``scan_en_in`` to ``scan_en_out`` missed by 155.6 ps and
held setup repair at that one end::

    181.1  181.1   clock network delay (propagated)
    470.0  651.1 v input external delay
   1230.9 1230.9   max_delay
   -470.0  884.0   output external delay
           730.9   data required time

The router counts the latency of the reference register into the input arrival but leaves it
out of the ``set_max_delay`` bound, so the 150 ps that the constraint gives the feedthrough
turned negative. ``-ignore_clock_latency`` did not change the input side. The flow branch of
the mission constraints now raises the bound by ``mean_clock_arrival`` at the flow's setup
corner. The mean first read 110.9 ps against 163.7 ps measured, because the constraints were
read before the new clock nets had parasitics, and the end stayed at -40.5 ps. The stages now
estimate parasitics first, and the path closed with the rest.

Hold cells
----------

Before repair, 1,143 ends at FF lay under the 10 ps hold margin: 442 register inputs fed from
ports, whose 0 ps minimum budget counts from the early arrival at the reference register, 577
scan inputs and 124 others. With buffers alone, repair took 1,833 hold buffers and left the
tile at 53.3%. With the four ``HB*xp67`` delay cells open to hold repair it took 1,111, and
repair on the global routes added 447, for 52.1% at the end.

Sign-off run
------------

Lock, size, structure, design, lvs, placement, electrical, parasitics, corners, slack, grid,
crossings, equiv, routing, exceptions, constrained, clocks, sdc, rtl and drc passed (20 checks).
Sign-off read setup +41.4 ps and hold +7.7 ps, a clock skew of 14.5 ps, a port skew of 6.8 ps
and a clock slew of 29 ps. The deck ran on 36 of the 91 windows, and its 13,128 markers lie in
rules that stock blocks break as well. These did not pass:

==========  ======  ============================================================================
check       result  finding
==========  ======  ============================================================================
mutants     FAIL    all 83.3% (25 of 30 caught, at least 85), control 65% (13 of 20, at least 70)
bench       ERROR   the build of the testbench was killed for lack of memory
gatesim     ERROR   the same, for the synthesized and the final netlist
coverage    ERROR   the same
power       ERROR   the same, in the workload build, so power was not measured
ir          ERROR   not run, since it needs the power figures
goals       ERROR   no ``bench_symbols_per_cycle`` or ``bench_latency_cycles``, as the bench did
                    not run
record      ERROR   ``runs/signoff.csv`` has no row for the tile yet
==========  ======  ============================================================================

Verilator turns the testbench's initial block into one C++ file of about 455 MB (from 0.57 MB
of sources), and a single compile of it grew to 36 GB before it was killed. Each of the five
builds holds that file, so the bench, power, IR drop, gate-level simulation and coverage of the
tile are unchecked until the testbench builds in less memory.
