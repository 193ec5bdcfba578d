Egeria-DFE integration notes
============================

``dfe_array`` is delivered as a hardened top with 16 instances of the hardened lane tile
``dfe_lane`` in a column, lane 0 at the south end above a strip that holds the top's own logic.
The FFE abuts the west edge and the FEC sits beyond the east edge. Ports and registers are given
in the interface manual (Egeria-DFE interface), and sizes and budgets in the specification. The
figures below come from release 1.1's sign-off run (Runs, release 1.1 sign-off run), lane run
006 for the tile and array run 005 for the top, and from the hand-off check on those two
layouts, unless a table names an earlier run. Both levels are signed off (SIGNOFF PASS).
Release 1.3's run (Runs, release 1.3 sign-off run) rebuilt the tile and the 16-lane top identical
to release 1.2's and handed off all three levels, the 8-lane part among them. Release 1.4's run
(Runs, release 1.4 sign-off run) rebuilt all three levels identical to release 1.3's and signed
off all three, the 8-lane part included. Release 1.5's run (Runs, release 1.5 sign-off run)
built new layouts of all three levels (lane run 008, array run 007, array8 run 002), in which
the tile takes the east outputs' hold up to 43 ps at its pins. Release 1.6's run (Runs,
release 1.6 sign-off run) built new layouts of both tops on the same tile (lane run 008, array
run 008, array8 run 003), whose clock trees below the trunk are built to their skew and slew
limits, and signed off all three levels. The neighbours' windows, the reference arrivals, the
hold at the tile pins, power and IR drop below come from that run; a figure that names an
earlier run is that run's.

Hand-off set
------------

``make handoff`` builds both levels through the existing targets, collects the set into
``build/handoff/`` and reads it back against sign-off. It needs the sign-off runs of both levels
on the same files, which it finds by the hashes in their reports. ``MANIFEST.txt`` holds the SHA-256 of
every file, the commit of the checkout and whether the checkout was clean. The set is never
committed.

=============================  =================================================================
file                           content
=============================  =================================================================
``dfe_lane.lef``               abstract, pins and obstructions on M1 to M6
``dfe_lane.gds``               layout
``dfe_lane.v``                 routed netlist with the 16 scan chains
``dfe_lane_CORNER.lib``        timing views at SS, TT and FF, with the tile's clock latency in
                               the arcs (every Liberty file that the views stage writes is taken)
``dfe_lane_CORNER.spef``       parasitics of the routed tile at SS, TT and FF
``dfe_lane_MODE_CORNER.sdc``   constraints of the tile for ``func`` and ``shift`` at each corner
``dfe_array.gds``              layout of the top, the tiles' GDS merged
``dfe_array.v``                routed netlist of the top, tiles as instances of ``dfe_lane``
``dfe_array_CORNER.spef``      parasitics of the top's own wiring at SS, TT and FF
``dfe_array_MODE_CORNER.sdc``  constraints of the top for ``func`` and ``shift`` at each corner
=============================  =================================================================

Each SDC is the project's constraint file of its level and mode, run on the final layout with
sign-off's extraction at one corner and written with every value resolved. Port budgets and
exceptions keep their comments, and the file needs no helper, flow variable or installed path.
Times are in ps and loads in fF. The clocks are propagated and the analysis is on-chip
variation. In ``func`` the scan enable is held low by case analysis, in ``shift`` high. A file
serves its own corner only, because the port budgets count from the register nearest the mean
clock arrival, which moves with the corner. Each file names its reference registers and mean
arrivals in its header.

The kit's clock gates (``ICGx1_ASAP7_75t_L``) carry a ``when`` condition on their clock arcs.
An OpenSTA-based timer then passes no clock through a gate whose ``SE`` is held high, so in
``shift`` the registers behind those gates (35 in the top, 30 in each tile) are left
untimed. Sign-off and the hand-off check read the sequential Liberty with that condition
removed from the gates' ``CLK`` to ``GCLK`` arcs, and integration must do the same in such a
timer. The router's timer, which runs the project's flat timing, passes the clock through
those gates: all 28,691 registers behind the array's gates have hold checks there in both
modes, and the flat timing script fails on any that has none.

Checks of the views
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 40 16 26

   * - view
     - check
     - run
     - result
   * - tile LEF
     - views check of ``make lane-views``, which finds every south chain and scan pin under its
       north partner on one layer
     - lane 006
     - 113 pairs, passed
   * - tile LEF against the GDS
     - sign-off's macros check at the top (the LEF as the top was laid out with it), and LVS of
       the merged GDS
     - array 005 sign-off
     - 0 differences, LVS 7 of 7 passed
   * - tile GDS
     - sign-off DRC and LVS
     - lane 006 sign-off
     - passed, 0 shorts, 0 of 26,980 nets open
   * - tile netlist
     - sign-off equivalence with the synthesized netlist and with the RTL
     - lane 006 sign-off
     - 3,668 of 3,668 registers proved against the synthesized netlist
   * - tile netlist, scan
     - chains traced and shifted (scan shift script)
     - lane 006
     - 16 chains of 229 and 230 flops
   * - tile Liberty
     - views check, which finds setup and hold arcs on all 16 scan inputs and the
       clock-to-output ordered by corner
     - lane 006
     - passed
   * - tile Liberty against flat timing
     - model against flat timing script, every tile pin's setup and hold slack in both modes at
       SS and FF, from one port-budget reference
     - release 1.1 sign-off run
     - worst difference 3.2 ps over 92,160 slacks, limit 10 ps
   * - constraints, both levels
     - read back with the set's netlist and views in a clean timer, against sign-off's worst
       slacks
     - hand-off check
     - 24 of 24 worst slacks within 1 ps of sign-off's (all within 0.001 ps), no unmatched name
   * - parasitics, both levels
     - read back as above with the set's own parasitics, against sign-off's worst slacks
     - hand-off check
     - 24 of 24 worst slacks within 1 ps of sign-off's (all within 0.001 ps)
   * - top GDS and netlist
     - sign-off DRC, LVS and equivalence
     - array 005 sign-off
     - passed

The views check reads a clock-to-output of 267.9, 193.3 and 150.7 ps and a clock latency of
148.1, 109.0 and 88.2 ps at SS, TT and FF (lane 007 views, written on sign-off's extraction). The views are written with the
tile's derates in force, which the writer applies to the setup and hold arcs alone, and the top
derates the tile instances like any cell, which scales the arcs to the outputs (specification,
Timing views of the tile).

The set's parasitics are the flow's final extraction, made as sign-off makes its own: the open
extractor that sign-off runs, on the same DEF, with the kit's rules and a resistance on each cut
layer. The project's extraction check compares them with sign-off's extraction net by net: in
release 1.1's run none of the tile's 185 and the top's 242 clock nets, nor any of their 64,616
signal nets, differed in resistance or capacitance. Release 1.0's set held the router's own
extraction, which gave the top's trunk arms a third of sign-off's resistance and slacks up to
21.8 ps away from sign-off's (array run 005).

The hand-off check of release 1.1's layouts (manifest at commit e26e0dd, checkout clean, 26
files) read 48 of 48 worst slacks back within 1 ps of sign-off's, 24 with sign-off's
extraction and 24 with the set's own parasitics, all within 0.001 ps, with no unmatched name.
The check fails when the set's parasitics give slacks more than 1 ps away; its self-test shows
it refusing the tile's parasitics with every resistor tripled.

Tile pins
---------

The tile is 61.884 x 123.66 um. Positions are the lower left corner of each pin's shape in the
abstract. The chain pins on the south and north edges stand at the same x offsets on M5, so a
tile's north pins meet the next tile's south pins straight across the channel. The south
edge holds the inputs of the requests, the frame pulse, the reset and the scan enable and the
outputs of the responses and reports, and the north edge holds their partners.

======================  =============  =====  =====================================================
pins                    edge           layer  position
======================  =============  =====  =====================================================
``ffe_data[8*i+b]``     west           M4     51 slots of 2.346 um from y = 2.0 um, sample i in
                                              slot i below sample 25 and in slot i + 1 from it on
                                              (slot 25 is the clock's), ``ffe_data[0]`` at
                                              y = 2.112 um, ``ffe_data[399]`` at 121.488 um
``fec_data[2*i+d]``     east           M4     in the rows of ``ffe_data[8*i+3+d]``,
                                              ``fec_data[0]`` at y = 3.024 um
``clk``                 west           M4     y = 61.824 um
``ffe_valid``           west           M4     y = 62.4 um
``fec_valid``           east           M4     y = 62.4 um
``scan_in[i]``          south          M5     one over each chain's strip of flops, from
                                              x = 2.016 um (chain 0) to 59.856 um (chain 15)
``scan_out[i]``         north          M5     at the x of ``scan_in[i]``
chain pins              south, north   M5     97 pairs (``req_*``, ``frame_*``, ``rsp_*``,
                                              ``rpt_*``, ``rst_*``, ``scan_en_*``) in a column
                                              from x = 21.648 to 43.296 um, every fourth M5
                                              track (0.192 um) apart from the tracks beside the
                                              M5 straps
``VDD``, ``VSS``        over the tile  M6     straps 0.288 um wide at a 5.4 um pitch
======================  =============  =====  =====================================================

Every pin stays 2 um clear of the corners, and within 0.5 um of each edge the tile's own wires
run only on that edge's pin layer, straight into the pin.

At the top the tiles stand at x = 12.096 um and y = 41.04 + 129.6 k um for lane k, and the
top's west and east pins repeat the tile's offsets at the lane pitch. ``ffe_data[400*k+j]``
lies at the tile's ``ffe_data[j]`` offset plus 41.04 + 129.6 k um, on M4 at x = 0
(``ffe_data[0]`` at y = 43.164 um, ``ffe_data[400]`` at 172.764 um), and ``fec_data`` likewise
on M4 at the east edge, x = 82.026 um. ``clk`` enters on M6 at the middle of the west edge
(y = 1052.368 um). ``reg_clk``, the resets, ``scan_en``, the register port and ``scan_in`` are
on M5 on the south edge, ``scan_out`` on M5 on the north edge. The die is 82.026 x 2114.64 um.

Clocks and the neighbours' window
---------------------------------

``clk`` and ``reg_clk`` are asynchronous, and every crossing between them is inside the top.
``clk`` runs at 941 ps or slower, and ``reg_clk`` at 4 ns or faster and at least 2.5 ``clk``
periods (interface manual, Array ports).
In ``shift`` both clock pins are driven from one tester clock at 10 ns with ``scan_en`` high.
Every port budget counts from the mean arrival of its clock at the top's own registers, taken
at one reference register at each corner (release 1.6 run, headers of the resolved
constraints):

=========  ===========  ===========  ===========  ===========================================
clock      SS           TT           FF           reference register
=========  ===========  ===========  ===========  ===========================================
clk        484.6 ps     401.3 ps     357.6 ps     ``count`` flops of ``g_sequencer[11]`` (SS),
                                                  ``g_error_counter[5]`` (TT) and
                                                  ``g_error_counter[3]`` (FF)
reg_clk    132.6 ps     96.8 ps      77.1 ps      ``hold_addr`` flops of ``u_register_port``
                                                  (SS, FF), its ``reg_rdata[1]`` (TT)
=========  ===========  ===========  ===========  ===========================================

The FFE must present ``ffe_*`` between 0 and 375 ps after the ``clk`` edge at that reference,
and the FEC must take ``fec_*`` with 420 ps of setup before the next edge and no hold after it,
with 30 ps setup and 8 ps hold uncertainty and 5% derates on top. The worst slacks from the
array's west inputs and to its east outputs give the window in which the neighbours' register
clocks may land around the reference, provided their own sides use their budgets exactly. The
hand-off check prints them in ``func`` at each corner, read back from the set with sign-off's
extraction (release 1.6 run):

=========================  ================  ==============  ==============  ==============
neighbour                  limit             SS              TT              FF
=========================  ================  ==============  ==============  ==============
FFE clock, earlier         west input hold   40.0 ps         25.7 ps         18.2 ps
FFE clock, later           west input setup  217.5 ps        303.7 ps        346.1 ps
FEC clock, earlier         east output       198.4 ps        295.7 ps        352.6 ps
                           setup
FEC clock, later           east output hold  151.7 ps        94.9 ps         60.1 ps
=========================  ================  ==============  ==============  ==============

The binding figures are at FF, where the FFE's clock may be at most 18.2 ps early and the
FEC's at most 60.1 ps late. Against release 1.5's set the FFE's early window narrowed by 29.8,
21.9 and 15.9 ps at SS, TT and FF and the FEC's late window widened by 20.7, 13.0 and 7.0 ps,
because the rebuilt strip tree brings the strip's flops, where the reference lies, closer to
the tiles' registers (at FF 11.0 ps after them against 25.0; Runs, release 1.6 sign-off run,
Before and after). The top's clock tree meets the specification's limits.
Its insertion is 541.6 ps late-derated at SS against the 595 ps cap and its skew 36.6 ps over
all ``clk`` flops against 100 ps, with each tile's insertion at 156.6 ps and its port registers
within 4.2 ps of their mean (clock insertion script, release 1.6 run, on the one extraction).
The strip's flops come 3.4 ps before the tiles' registers at SS and 11.0 ps after them at FF
(array run 008, the flow's final report). At sign-off the tile's port registers sit within
6.8 ps of their mean at SS (lane run 008).

Resets
------

Both resets are asynchronous at the pins and pass two synchronizer stages in their own domain.
Either may be asserted and released at any time, but both clocks must run while it is low, and
after power-up ``reg_rst_n`` must have been low for its minimum length before ``core_rst_n`` is
released (both held low from power-on meets it). Outside a reset either clock may stop; a
transfer waits until both run. Sign-off bounds each reset pin to the first synchronizer stage
within one period of its domain, outside delay included, with no hold check.

==============  ==========================  ======================================================
reset           minimum length              effect and order
==============  ==========================  ======================================================
``core_rst_n``  8 ``clk`` cycles            clears the top's ``clk`` side two cycles after the
                                            pin, and tile k's ``rst_in_n`` follows k + 1 cycles
                                            after the top (each tile needs it low for 4 cycles)
``reg_rst_n``   4 ``reg_clk`` cycles        clears the ``reg_clk`` side of the register port two
                                            cycles after the pin, with ``reg_ack`` and
                                            ``reg_rdata`` at 0
==============  ==========================  ======================================================

After ``core_rst_n`` rises, the top leaves reset two ``clk`` cycles later, tile 15 sixteen
cycles after the top, and the chain is ready ``LANES + 4`` cycles (20) after the top. The
register port takes no request before then, so a request raised earlier waits.

Scan
----

There are 16 chains, from ``scan_in[i]`` on the top's south edge to ``scan_out[i]`` on its
north edge. Chain i passes the strip's ``reg_clk`` flops, the lockup latch ``scan_lockup_i``
(a ``DLLx1_ASAP7_75t_L``), the strip's ``clk`` flops, and then chain i of lane 0 to lane 15,
entering each tile at its ``scan_in[i]`` and leaving at its ``scan_out[i]``. The chains were
stitched by location in the layout, so only the routed netlists give their order. ASAP7's scan
flops have only an inverted output, so every stage inverts, and the last column says whether
``scan_out[i]`` carries the complement of the bit that entered. The lengths are counted from
the set's netlists with the scan chain script.

=====  ============  ============  ==========  ============  ===============  ================
chain  strip         strip         per tile    array flops   tile inverts     array inverts
       ``reg_clk``   ``clk``
=====  ============  ============  ==========  ============  ===============  ================
0      6             63            229         3,733         yes              yes
1      6             63            229         3,733         yes              yes
2      5             62            229         3,731         yes              yes
3      6             63            230         3,749         no               yes
4      5             63            229         3,732         yes              no
5      6             62            229         3,732         yes              no
6      5             63            229         3,732         yes              no
7      7             62            230         3,749         no               yes
8      5             63            229         3,732         yes              no
9      5             63            229         3,732         yes              no
10     6             62            229         3,732         yes              no
11     5             63            230         3,748         no               no
12     6             63            229         3,733         yes              yes
13     5             62            229         3,731         yes              yes
14     6             63            229         3,733         yes              yes
15     5             62            230         3,747         no               yes
=====  ============  ============  ==========  ============  ===============  ================

The tile holds 3,668 scan flops and the array 59,779, each chain also holding one lockup latch.
At the 10 ns shift clock the longest chain loads in 37.49 us.

Power
-----

The top has M8 and M9 straps over the whole die for VDD and VSS (1.6 um wide, 21.6 um pitch),
which reach the tiles' M6 straps and the strip's rails. Signals stay on M1 to M7. Power on the
workload is taken at TT in ``func``, from activity of a run without cell delays, so glitch
power is left out.

=================================  ==============  ==============  =====================
figure                             tile            array           run
=================================  ==============  ==============  =====================
power on the workload              18.85 mW        310.0 mW        lane 008, array 008
top's own logic                                    10.24 mW        array 005
clock power, tile or top's logic   2.24 mW         2.07 mW         lane 006, array 005
leakage, tile or top's logic       0.03 mW         0.03 mW         lane 006, array 005
static IR drop, worst rail         0.51% (VDD)     1.03% (VSS)     lane 008, array 008
static IR drop, summed             1.34% (VSS)                     IR-drop sum script
=================================  ==============  ==============  =====================

The array's figure counts each of the 16 tiles with its own run's 18.85 mW (release 1.6 run;
the rows that name lane 006 and array 005 are release 1.1's). The summed drop of tile and top
stays under the 3% per rail of the specification; the top's own 1.03% on VSS is within its 2%
share, with its worst point at a leaf buffer of the strip's clock tree beside the west
margin.

The 8-lane part
---------------

The 800G part's top, ``dfe_array8``, is the same top logic at ``LANES`` = 8 (specification, The
8-lane part). It takes the tile from this set unchanged: its LEF, GDS, netlist, Liberty views,
parasitics and constraints. Its own files in the hand-off set are ``dfe_array8.gds``,
``dfe_array8.v``, ``dfe_array8_CORNER.spef`` and ``dfe_array8_MODE_CORNER.sdc``, made as the 16-lane
top's are. The die and its pins are those of array8 run 001, unchanged since. The other figures below
come from release 1.6's sign-off run and hand-off check on array8 run 003, which signed the
part off (SIGNOFF PASS).

=====================  ======================================================================
item                   8-lane part
=====================  ======================================================================
die                    82.026 x 1077.84 um, lane k at y = 41.04 + 129.6 k um, 5.94 um channels
pins                   ``ffe_*`` and ``fec_*`` at the rows of the tile pins that they feed on
                       the west and east edges; ``clk`` at the middle of the west edge
                       (538.92 um); register port, resets, ``scan_en`` and ``scan_in`` on the
                       south edge; ``scan_out`` on the north edge
``ID`` register        0x0000_1608; lanes 8 to 31 read 0 and ignore writes
power                  155.2 mW on the workload at TT (150.8 mW of it in the tiles, release 1.6)
static IR drop         top 0.76% (VSS), within its 2% share; summed with the tile 1.26% (VDD)
=====================  ======================================================================

Its port budgets count from the mean arrival of each clock at the part's own registers, as the
headers of its resolved constraints give it (release 1.6 run):

=========  ===========  ===========  ===========
clock      SS           TT           FF
=========  ===========  ===========  ===========
clk        331.3 ps     265.1 ps     228.3 ps
reg_clk    114.9 ps     82.4 ps      64.5 ps
=========  ===========  ===========  ===========

The ``clk`` reference comes 153.4 ps earlier at SS and 129.2 ps earlier at FF than the 16-lane
top's in the same run (484.6 and 357.6 ps), because the trunk has one branch level fewer.
The FFE and FEC of the 800G part land their
clocks around that reference, with the same budgets as for the 16-lane top. The hand-off check, read back from the
set with sign-off's extraction (release 1.6 run), gives the window in ``func``:

=========================  ================  ==============  ==============  ==============
neighbour                  limit             SS              TT              FF
=========================  ================  ==============  ==============  ==============
FFE clock, earlier         west input hold   63.7 ps         44.1 ps         31.7 ps
FFE clock, later           west input setup  241.8 ps        329.9 ps        375.8 ps
FEC clock, earlier         east output       203.0 ps        295.8 ps        348.2 ps
                           setup
FEC clock, later           east output hold  155.3 ps        102.1 ps        70.9 ps
=========================  ================  ==============  ==============  ==============

The binding figures are at FF, where the FFE's clock may be at most 31.7 ps early and the
FEC's at most 70.9 ps late. Against release 1.5's set the FFE's early window narrowed by
10.9, 10.5 and 11.3 ps at SS, TT and FF and the FEC's late window widened by 10.9, 10.5 and
11.3 ps, for the same cause as at 16 lanes (the part's strip at FF 2.7 ps after the tiles'
registers against 12.0).

Hold at the tile pins. The tile takes the west inputs' earliest arrival 34 ps ahead of the
array's budget of 0, and the east outputs' earliest required time 43 ps after it (specification,
Timing budgets). On the part's trunk flat timing at FF asks 7.6 to 11.1 ps of a west input
beyond the tile's own timing, by lane (array8 run 001), so the tile's budget covers every lane
and the top pads no west input. Beyond the tile's own timing, the tops ask at most 45.3 ps of
an east output at FF at 16 lanes (lane 14; lanes 0 to 7 ask 14.9 to 19.8 ps) and 15.8 ps in
the part, by the flow's timer (array run 008 and array8 run 003, ``make east-hold``), and
sign-off's timer asks nothing of either. The bits that ask more than 43 ps are held by the
tile's own surplus, so neither top pads an east output.

Open items
----------

All three levels are signed off: release 1.6's run gave SIGNOFF PASS at the tile, the 16-lane
top and the 8-lane part, and every project script passed at both tops. What remains:

- Six mutant survivors of the tile and the 16-lane top and three of the part change no output
  under legal stimulus (design review, Surviving mutants), and the sign-off command's proof
  step declined the 16-lane top's as too large.
- The FFE's clock may be at most 18.2 ps early at FF at the 16-lane top (31.7 ps in the part),
  against 34.1 ps (43.0 ps) in release 1.5. The specification sets no limit on this window.
- The part's setup slack at SS is +43.0 ps, the lowest of the three levels, on a path from
  tile 0's report output into an error counter behind a clock gate. That path's slack has
  moved with the strip's placement and clock tree in every release.
