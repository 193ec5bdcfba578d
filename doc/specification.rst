Egeria-DFE specification
========================

Egeria-DFE is the receive decision-feedback equalizer array of a 1.6T optical DSP. It takes 16
lanes of FFE output, 50 samples of 8 bits per lane per cycle, and returns 50 Gray-coded PAM4
decisions per lane per cycle to the FEC, 53.125 GBd per lane with no stall. It is built on ASAP7
at 1.0625 GHz (941 ps) as one hardened lane tile, ``dfe_lane``, placed 16 times in a column by the
top level, ``dfe_array``. The ports, registers and protocols are in the interface manual (Egeria-DFE
interface); this manual describes how the design meets them.

Names
-----

===================  ==========================================================================
item                 names
===================  ==========================================================================
levels               ``dfe_lane`` (tile, instances ``g_lane[0].u_lane`` to ``g_lane[15].u_lane``), ``dfe_array``
clocks               ``clk`` (941 ps), ``reg_clk`` (4 ns, asynchronous to ``clk``)
modes                ``func``, ``shift`` (both clocks at 10 ns, ``scan_en`` = 1)
resets               ``core_rst_n`` (``clk``), ``reg_rst_n`` (``reg_clk``), ``rst_in_n`` (tile)
sizing parameter     ``ERR_SLICERS`` in ``dfe_pkg``, 22 (planned 16, allowed 8 to 24)
===================  ==========================================================================

Lane datapath
-------------

The lane is a pipeline of six register stages. A block presented in cycle t moves as follows.

=====  ======================  ==============================================================
cycle  stage                   work
=====  ======================  ==============================================================
t      west port               ``ffe_valid`` and ``ffe_data`` at the pins
t+1    input register          samples in their rows; the slicer bank compares each sample
                               with the 12 threshold replicas and encodes four candidate
                               levels, one for each previous level
t+2    map register            each sample's candidates form a map f_i from previous level
                               to level (8 bits); prefix levels 1 to 3 compose the maps
t+3    prefix register 1       prefix levels 4 to 6 give P_i = f_i o ... o f_0 for every i
t+4    prefix register 2       resolve: ``dec_i = P_i(s)`` and ``s <= P_49(s)`` when valid
t+5    decision register       Gray encode; error slicers read the decisions
t+6    output register         east port
=====  ======================  ==============================================================

One composition ``g o f`` is, for each of the four previous levels p, a 4:1 selection of
``g``'s entries by ``f(p)``. The prefix network is a Kogge-Stone tree of six levels over the 50
maps; no part of it depends on earlier blocks. The only recurrence is the state s, updated
through one 4:1 selection of ``P_49`` by s. The state register is duplicated: the loop copy
feeds only the loop selection, and the copies that select the 50 decisions are loaded from the
same next-state logic. Synthesis keeps every register as written, so the copies survive.

The decision pipeline has no reset except the valid bits and the state. Its data registers are
flushed by the inputs within six cycles, which the reset length covers.

Thresholds and replicas
~~~~~~~~~~~~~~~~~~~~~~~

The 12 thresholds are computed from the table and registered (master thresholds), then copied
into 5 replicas, each serving 10 sample rows, so that no threshold bit drives more than 10
comparators' worth of load across the tile. The master register is loaded from the table in
cycle k and the replicas from the master in cycle k + 1, so the table of cycle t - 1 slices the
block presented in cycle t. The master and the replicas are clock gated; each loads in the cycle
after its source may have changed, and in every cycle of reset, so gating never changes a value
that is used.

Error slicers and LMS
~~~~~~~~~~~~~~~~~~~~~

The error slicers sit beside the table at mid-height of the tile. They take the samples of
positions ``E0`` to ``E0 + ERR_SLICERS - 1`` through four registers after the input register, so
that each sample meets its decision in cycle t + 5.

=====  ==============================================================================
cycle  work
=====  ==============================================================================
t+5    select ``ref[p][c]`` for each error-sliced symbol, subtract, take the sign and
       compare the magnitude with ``ERR_LIMIT``; register the entry index, the sign and
       the margin bit
t+6    sum the signs for each of the 16 entries (-ERR_SLICERS to +ERR_SLICERS) and
       count the margin events; register them
t+7    add ``sum << step`` to each accumulator with saturation, when enabled and valid;
       add the margin events to the frame count
=====  ==============================================================================

The accumulators, the error-slicer pipeline, the threshold master and replicas and the lane
register bank are clock gated. Each gate's enable includes the reset, so the registers behind it
load their reset values while the reset is held.

Lane register bank and chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain endpoint sits in a column between the south and north chain pins. Each chain signal
is registered once in the tile, as the interface manual gives cycle by cycle. The register bank
performs the access in the cycle after the request register is loaded.

Reset in the tile
~~~~~~~~~~~~~~~~~

The tile has synchronous resets only, because ASAP7's scan flip-flops have no asynchronous reset.
``rst_in_n`` is registered once (the chain reset, which also drives ``rst_out_n``) and once more
(the datapath reset, which synthesis may replicate). The chain registers reset from the first,
everything else from the second. The tile needs ``rst_in_n`` low for 4 cycles: the accumulators
take their reset values at the end of the first cycle in which the datapath reset is low, the
master thresholds at the end of the second and the replicas at the end of the third.

Top level
---------

The top's logic sits in a strip at the south end of the column.

==========================  ===================================================================
unit                        function
==========================  ===================================================================
reset synchronizers         two stages for each reset, in its own domain
register port               four-phase handshake on ``reg_clk``, hold registers for the request
crossing                    request, completion and idle flags through two-stage synchronizers
top registers               ``ID``, ``SEQ_CFG``, ``SEQ_CTRL``, ``ERR_COUNT``
chain master                one transaction at a time, round robin over the host and the
                            sequencers, frame pulse every 32 cycles
adaptation sequencers       one per lane
error counters              one 32-bit saturating counter per lane
==========================  ===================================================================

Synchronizers and clock gates are instances of wrapper modules (``sync_cell`` and
``clock_gate``), so that their cells and their place in the scan chains can be controlled.

Register port and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``reg_clk`` side has three states.

========  ===========================================================  ==========================
state     condition                                                    action at the end of the
                                                                       cycle
========  ===========================================================  ==========================
idle      ``reg_req`` high and the synchronized idle flag high         load the hold registers
                                                                       from ``reg_write``,
                                                                       ``reg_addr`` and
                                                                       ``reg_wdata``; raise
                                                                       ``xreq``; go to busy
busy      synchronized ``xdone`` high                                  load ``reg_rdata`` from
                                                                       the core side's read
                                                                       data; raise ``reg_ack``;
                                                                       lower ``xreq``; go to
                                                                       done
done      ``reg_req`` low                                              lower ``reg_ack``; go to
                                                                       idle
========  ===========================================================  ==========================

``xreq`` is withdrawn as soon as the completion is seen, so a core reset after that point cannot
make the core side perform the transfer again.

The hold registers load only in the idle state. A change of the host's fields while the port is
busy is therefore ignored, also when a core reset makes the core side copy the hold registers
again after the reset.

The ``clk`` side, with ``xreq_s`` the synchronized ``xreq``:

==========  =========================================================  ========================
state       condition                                                  action at the end of the
                                                                       cycle
==========  =========================================================  ========================
idle        ``xreq_s`` high and the chain ready                        copy the hold registers;
                                                                       go to pending
pending     the chain master completes the transfer                    if ``xreq_s`` is high,
                                                                       load the read data and
                                                                       go to done; otherwise go
                                                                       to idle
done        ``xreq_s`` low                                             go to idle
==========  =========================================================  ========================

``xdone`` is high in the done state. The idle flag is a register, loaded in every cycle with
"state idle, chain ready and ``xreq_s`` low". The read-data register has no reset, so a completion
that the ``reg_clk`` side has already sampled still returns the data that was read when a core
reset follows. Every synchronizer has two stages.

The idle flag rises within four ``clk`` periods and a crossing after ``xreq`` falls, and the
``reg_clk`` side sees it after a second crossing and two of its own edges. The interface manual's
first-cycle acceptance therefore needs two ``reg_clk`` periods to cover four ``clk`` periods, both
crossings (229 ps at SS at 16 lanes and 236 ps in the part, in release 1.6's sign-off run) and
the clock skew between their flops. Its bound of at least 2.5 ``clk`` periods for ``reg_clk``
leaves one ``clk`` period for the last two.

Chain master
~~~~~~~~~~~~

The master has two states, idle and wait. Requesters are numbered 0 for the host and 1 + L for
lane L's sequencer. In idle, with the chain ready, it grants the first requester at or after its
round-robin pointer, and the pointer moves to the one after the granted requester. The host
requests in the pending state until granted; sequencer L requests while its write is pending.

In the grant cycle q:

- a top register access, an address with no target, a lane at or above ``LANES``, or a host
  write to a lane's ``ADAPT_CTRL`` while that lane's sequencer is not off, completes at the end
  of cycle q;
- a lane access is loaded into the request register at the end of cycle q, so it is on tile 0's
  ``req_in`` in cycle q + 1 with ``hop`` = L, and the master waits;
- a host write to ``SEQ_CTRL[L]`` sets the sequencer's state, clears its acquisition count and its
  pending write, and sends the new state's ``ADAPT_CTRL`` to lane L as above;
- a sequencer grant sends its state's ``ADAPT_CTRL`` to lane L and clears the pending write.

Lane L's response is on the top's ``rsp_in`` in cycle q + 3 + 2L, and the master completes the
transfer at the end of that cycle. A sequencer enters track at the end of a cycle in which it is
in acquire with its count equal to the acquisition length; this sets its pending write, also in
its own grant cycle, but not in the grant cycle of a host write to ``SEQ_CTRL[L]``. A host clear
of ``ERR_COUNT[L]`` is applied at the end of its grant cycle.

Core reset and readiness
~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` passes two synchronizer stages; the result resets the top's ``clk`` registers and
is registered once more to drive tile 0's ``rst_in_n``. Tile k therefore sees the reset k + 1
cycles after the top. A counter starts when the top leaves reset; the chain is ready ``LANES + 4``
cycles later, when the last tile has left reset and its datapath reset too. The frame counter
runs from the top's reset, and the frame pulse is on tile 0's ``frame_in`` in every cycle in which
the counter, as it stood in the previous cycle, was 31.

Minimum reset lengths. ``core_rst_n`` must be low for 8 ``clk`` cycles: one to pass the
synchronizer's sampling, and the tile's 4 with margin. The transfer in flight is then covered,
because the core side waits ``LANES + 6`` cycles from the pin's rise before it takes a request,
longer than the ``reg_clk`` side's three cycles to withdraw ``xreq``. ``reg_rst_n`` must be low for
4 ``reg_clk`` cycles, for its synchronizer, the port's state and the idle flag, which must fall
before the port accepts again if the core side took the transfer that the reset cut short.
These margins assume ``reg_clk`` at 2.5 to 4.25 ``clk`` periods, as the interface manual's port
tables allow.

Floorplan
---------

=============  ==============================================================================
item           plan
=============  ==============================================================================
tile outline   2:1 height to width at 52% utilization of the routed tile, fixed from a placed
               run with scan
tile layers    signals and grid on M1 to M6; power pins on M6 straps
tile pins      west ``ffe_*`` in sample order, sample 0 at the south; east ``fec_*`` in the same
               rows; ``clk`` at mid-height on the west; chain pins on the south and north edges
               at identical x offsets on the same layer
tile cells     input registers along the west edge, slicer bank in sample rows in the west half
               with the threshold replicas between row groups, selection tree in the middle,
               resolve and output registers along the east edge, table and error slicers at
               mid-height, chain logic in a column between the chain pins
lane pitch     tile height plus a channel of at most 10 um; lane 0 at the south
top die        west margin for ``ffe_*`` pins, buffers and the clock trunk; the tile column; east
               margin for ``fec_*`` pins; a strip at the south end for the top's logic
top layers     signals M1 to M7; M8 and M9 for power only
=============  ==============================================================================

Sizes
~~~~~

With ``ERR_SLICERS`` at its planned 16 the first synthesis gave 21,287 cells and the placed
tile with scan 22,298 logic cells. Placed runs at 18, 20, 22 and 24 gave 22,776, 23,133, 23,675
and 24,339, so ``ERR_SLICERS`` is 22, which brings the placed tile nearest 24,000 cells (22,443
after synthesis).

The top's own logic is planned at about 5,500 cells after synthesis. The architecture's estimate
of 11,000 (Egeria-DFE architecture, Size) was made before the units were designed, and the units
need less than it allowed for. The chain answers every lane at a fixed cycle and carries one
transaction at a time, so the chain master keeps no queue and no time-out. The sequencers share
the acquisition length and both steps in ``SEQ_CFG``, and each keeps only its state, its
acquisition count and its pending write. The adaptation control value is formed once, in the
chain master, when a write is granted. Reports from every lane arrive one at a time on the single
report bus from tile 0, so each error counter is one 32-bit saturating adder of a 10-bit count
behind a clock gate. Synthesis of the top against the routed tile's views gave 5,537 cells
in array runs 003 and 004, and 5,431 against the views written on sign-off's extraction (array run
005), with 1,091 flip-flops and 35 clock gates. Synthesis against lane run 007's views gave 5,491 cells (array run 006). The routed top of
array run 006 has 21,459 cells, among them the port buffers of every ``ffe_*`` and ``fec_*``
pin, 2,705 hold buffers (2,608 on the east outputs; section Timing budgets) and the clock
trees. Release 1.1's top had 28,169, with 9,506 hold buffers, most of them on the west inputs.
Against lane run 008's views synthesis gave 5,384 cells, and the routed top of array run 008
has 18,264, with 133 hold buffers, none of them on the east outputs.

The counts by unit come from a synthesis with each unit kept as a module of its own, which stops
optimization across their borders and costs 217 cells. It was run at commit 385c954 (RTL of
2ae72f3) against the views of lane run 004, by
``make array-synth ARRAY_BUILD=build/size/units SYNTH_SCRIPT=tools/synth_units.tcl``.

==============================  ======  ==========  ===========
unit                            cells   flip-flops  clock gates
==============================  ======  ==========  ===========
register port                   263     87          1
crossing                        262     86          0
chain master, top registers     844     98          2
adaptation sequencers (16)      1,539   304         16
error counters (16)             2,821   512         16
reset synchronizers             8       4           0
inverters, tie cell (top)       17      0           0
total                           5,754   1,091       35
==============================  ======  ==========  ===========

The tile's outline is 61.884 x 123.66 um (1146 sites by 458 rows, 2:1). The placed tile with
scan fills 49.9% of its core (3,622 um2 of cells), and the clock tree and repair are expected to
add about 2 points, so the routed tile lands near 52%. The core keeps 1.08 um clear on each
side for the pins' wires.

A tile is placed at the top on steps of 0.432 um in x (the least common multiple of the
0.054 um site and the 0.048 um M5 pitch of its chain pins) and 2.16 um in y (the 0.27 um row
and the 0.048 um M4 pitch of its west and east pins), so its pins land on the top's tracks. The
west margin is 12.096 um and the east margin 8.046 um, so the die is 82.026 um wide. The strip
is 41.04 um tall. The lane pitch is the tile height plus 5 um rounded up to a step, 129.6 um,
which leaves a 5.94 um channel, and lane k sits at y = 41.04 + 129.6 k um. The die is
41.04 + 16 x 129.6 = 2114.64 um tall.

Clocking
--------

The core clock enters the top at the middle of the west edge. A balanced binary tree of M7
trunks at the layer's default width, with double spacing, and one buffer for each arm at every
branch point and a repeater for every further lane pitch, brings it to every tile's ``clk`` pin
with equal wire length; each arm ends in a buffer beside its tile's ``clk`` pin, and an arm of
its own serves the strip. Sign-off's extraction gives an M7 wire 12.5 ohm per micron whatever
its width, so a wider trunk gains nothing there, while the flow's estimates halved the
resistance of a 160 nm trunk and saw the tiles' registers 40 ps earlier at FF than sign-off did;
at the default width the estimates after the tree and the final extraction agree within a few
ps. The trunk stands in
a column of the west margin, clear of the M7 power straps (pitch 10.944 um, offset 9.6 um).

Below the trunk's tap in the strip, and for ``reg_clk``, the tree builder builds balanced
trees within 20 ps of skew, from BUFx12f up, with at most 8 flops a leaf and a sink slew of at
most 40 ps at SS. The strip's rows leave no room for clock cells, so the leaf buffers stand in
the margins and the channel beside the strip, up to 70 um from their flops. Larger leaves, or
BUFx8 leaves, broke the slew limit, and with up to 37 flops a leaf the clock pins reached
74 ps at TT, over sign-off's 60 ps (array run 008). The clock tree stage checks the slew on
its global routes. Budget at SS: the tile pins at 351 ps and the tile's registers at 488 ps
nominal, 541.6 ps late-derated at the latest sink, a flop of the strip, against the 595 ps
cap (the project's clock insertion script, array run 008); tile 156.6 ps
late-derated against its 250 ps cap. The top matches the 16 tile pins within 20 ps and the
tile's spread stays under 80 ps. The skew across the block is measured over every flop, strip
included, by the project's clock insertion script: 36.6 ps against 100 ps (array run 008).

The tile's port registers (west inputs, east outputs and the chain registers on both edges) are
balanced as one group within 25 ps of their mean arrival at every corner, inside sign-off's 47 ps.

Timing views of the tile
~~~~~~~~~~~~~~~~~~~~~~~~

The tile's Liberty views are written from the routed, extracted tile, one corner (SS, TT, FF) in
each session, from an SDC without driving cells, so that the clock pin's driver is not counted
into every arc. They carry the tile's clock latency in their arcs, and they are written with the
tile's 5% derates in force. The writer applies the derates to the setup and hold arcs of the
inputs, whose values hold the tile's own capture latency, and leaves the arcs from ``clk`` to the
outputs without them. The top derates the tile instances by 5% early and late like any other
cell, which scales those output arcs, latency and data together, exactly as flat timing scales
the paths inside the tile. Views written without derates left the input arcs 6 to 16 ps
optimistic, because flat timing takes the capture latency early for setup and late for hold.

The views are written with ``scan_en_in`` free, so that every ``scan_in`` pin has setup and hold
arcs as well as the functional ones, and the tile-to-tile scan links are timed in shift mode.

The flat-versus-model comparison covers setup and hold on every tile boundary path in both modes,
at SS and FF: the slack at every signal pin of every tile, once with the tiles as their views and
once flat. Both analyses count the port budgets from one reference, the register and mean
arrival that the constraints take at the top with the views, so that the difference measures the
views alone. The worst difference must stay within 10 ps.

Flat timing itself counts the port budgets from the mean arrival over every flop, which the
tiles' registers dominate, while sign-off at the top counts them from the strip's flops. The
strip's arm leaves the trunk at the branch of lanes 0 to 7 and runs down the west margin with
three repeaters to a tap in the middle of the strip, where the tree builder takes over. The
strip's flops come 11.0 ps after the tiles' registers at FF and 3.4 ps before them at SS
(array run 008). With one repeater more they came 0.9 ps earlier at FF for 8.1 ps more
insertion, and with one fewer 12.4 ps later. At FF the views are therefore lenient on the west
inputs and strict on the east outputs by that offset. Neither needs an allowance at the top for it, since the tile takes the west
inputs' whole hold requirement and the east outputs' up to 43 ps, and the top pads the rest
of the east outputs' (Timing budgets); the top's repair adds to the east outputs' hold
what flat timing may ask beyond the views, the offset where the strip is the earlier and 4 ps
for the views' error, which comes to nothing while the strip is the later. The top's
estimates after the tree and on the global routes put the strip's flops 10.9 and 17.4 ps later
at FF than the final extraction does, and the tiles' registers 6.2 and 5.4 ps later (array run
008), so that those stages read the east outputs' hold worse than it ends.

All timing of both levels, in the flow, in the project's checks and in sign-off, reads one
extraction: the open extractor that sign-off runs, on the layout's DEF, with the kit's rules and
a resistance on each cut layer.

Timing budgets
--------------

All budgets count from the mean clock arrival at the port registers. The period is 941 ps with
30 ps setup and 8 ps hold uncertainty.

======================  ===========  =============  ==================================================
path                    array pins   tile pins      derivation
======================  ===========  =============  ==================================================
west input              375 ps       420 ps         the top's port buffer and wire take 45 ps
east output             420 ps       465 ps         the top's port buffer and wire take 45 ps
chain output (tile)     n/a          470 ps         half the period for each side of a hop
chain input (tile)      n/a          470 ps         leaves 441 ps for the pin buffer and hop logic
register port           1.8 ns       n/a            on ``reg_clk``, 4 ns
======================  ===========  =============  ==================================================

Hold is shared between the levels as follows. The minimum delays count from the same mean
arrival, and the 8 ps hold uncertainty applies at both levels.

======================  ===========  =============  ==================================================
path                    array pins   tile pins      derivation
======================  ===========  =============  ==================================================
west input              0 ps         -34 ps         the tile takes the whole requirement, see below
east output             0 ps         -43 ps         neither top pads an east bit, see below
chain input and output  n/a          0 ps           hops are closed at the top through the models
======================  ===========  =============  ==================================================

A west input's requirement in flat timing exceeds the tile's own by the top's clock trunk.
The input delay counts from the reference register's early arrival and the capture register
takes its late one, so the 5% derates on the some 270 ps from the ``clk`` pin to a tile pin
leave about 27 ps between the two at FF that no common path credit recovers, since the
reference is no launching register. The tile pins' spread and the top's port buffer and wire
(about 11 ps) move it by lane. The sum of those terms falls about 10 ps short of what was
measured, so the budget rests on the measurement: on a top that padded no west input (array
run 006, build A1), flat timing at FF, the binding corner, asked 14.2 to 32.0 ps more of each
west input than the tile's own timing, by lane, as a difference in slack over the same paths.
The tile therefore takes its west inputs' earliest arrival 34 ps ahead of the array's budget
of 0 (the 32.0 ps and the 2 ps margin of the ECO), and the top's repair pads no west input.
At SS, where the derates take more, flat timing keeps 13.0 ps of hold. The ECO of the top,
on sign-off's extraction, holds the west inputs to what flat timing asks beyond the views (the
strip's offset and the views' error), so that a tree that asks more than 34 ps of some lane is
repaired there; the flat timing script is the final check.

The alternative, the top's guaranteed delay as the tile's minimum input delay, gives the tile
nothing, since the top's port buffer and wire are less than what the trunk's derates take.
Either way each west bit needs about one delay cell beyond its port buffers. In the tile that
cell is sized once on the tile's own timing. At the top, in release 1.1, it was sized lane by
lane against views that are lenient by the strip's offset, which took an allowance and padded
the bits a second time (array run 006). The tile's west input buffers are themselves the
delay cells that their hold needs (HB4 on 400 of the 401). The figure holds for this top's
trunk; a shorter trunk, as in the 8-lane part, asks less.

An east output's hold at the array counts from the reference register of its port budgets, a
flop of the strip, while the data leaves the tile's ``clk`` pin at the early arrival of the
trunk. The tile's own timing counts from its own registers, so each top asks more of an east
output than the tile sees. The difference in slack over the same bits, with the top's hold
buffers taken out of its paths (``make east-hold``), splits into four parts. It is measured
at every lane of both tops, in both modes at FF and SS, and given here on array run 008 and
array8 run 003 at the lane that asks most (ps, worst bit of that lane):

==========================================  ===========  ===========  ===========  ===========
part                                        16 lanes FF  16 lanes SS  8 lanes FF   8 lanes SS
==========================================  ===========  ===========  ===========  ===========
reference after the lane's registers        17.7         -3.9         3.3          -10.8
derates on the reference and the trunk      42.0         54.3         27.0         37.3
the top's port buffer and wire              -18.5        -37.0        -18.5        -37.1
views against the tile's own timing         4.1          9.3          4.1          9.3
what the top asks of the tile pin           45.3         22.7         15.8         -1.2
==========================================  ===========  ===========  ===========  ===========

The first part is the strip's offset from the tiles' registers (Clocking) plus the lane's own
place in the tiles' spread. The second is the 5% late derate on the reference and the 5%
early derate on the 263 to 276 ps of trunk to the tile pin at FF, against the tile's own late
derate on its reference. Lanes 0 to 7 of the 16-lane top share the strip's part of the trunk,
take about 16 ps of common path credit for it and ask about 25 ps less. The views' part is
mainly the tile's clock pin, which the tile alone drives through a buffer and the views do
not. The lanes of one top differ by less than 8 ps at each half of the trunk, and the two
modes ask the same.

The table is the flow's timer's, which also runs the project's flat timing check. It takes a
reference register's clock at its late arrival for a hold check. Sign-off's timer takes it at
its early arrival, and picks another flop of the strip as the reference, so that it asks much
less of the same bits: nothing of either top (-4.3 ps at the 16-lane top's FF, with derates of
-6.1 ps against 42.0 at its lane 14). The share follows the
stricter of the two, since the flow repairs against it and flat timing must meet it, and
sign-off then sees that much more hold on the east outputs.

The tile times its east outputs' hold at 0.4 fF, below the least load that either top puts
on them. That is the input of the smallest buffer that the top can place there (HB1, about
0.35 fF) plus the shortest wire from the pin (0.1 fF), and release 1.4's least was 0.45 fF.
At the 10 fF of its setup and electrical budgets, the delay cell that drives each pin was 25
to 35 ps slower at FF than at the top, and the same measurement asked 96.6 ps at FF and
118.6 ps at SS.

One tile serves both tops, and every delay cell that it takes costs 16 cells in the 16-lane top
and 8 in the part. The tile therefore takes what its east output buffers can carry alone, and
no more: its east outputs' earliest required time is 43 ps after the array's budget of 0, in
both modes. Against a share of 21 ps, the part's requirement above with the 2 ps margin of
the top's ECO and 4 ps for a rebuilt tile's clock tree, 43 ps saves 1,491 hold buffers in the
16-lane array and costs 303 in the part (array run 008). On release 1.4's tile
an HB4 in place of the HB1 that drove most pins holds every east bit to 44 ps at FF with the
2 ps margin, so the tile's east output buffers are the delay cells that their hold needs,
sized with the west inputs' buffers once the tree stands. Neither top pads an east output:
the 16-lane top's bits that ask up to 45.3 ps are held by the tile's surplus beyond its
budget. One value serves both corners, since FF asks the most, and the bits that the port buffers leave under
the tile's margins, at SS or after the final extraction, are padded by the tile's hold repair.

The top's estimates before the final extraction put the strip's flops 11 to 17 ps too late
at FF (Clocking) and so read the east outputs' hold worse than it ends. The top's clock tree and
routing stages take 5 and 9 ps off the east outputs' hold: on release 1.4's tops at FF, 95%
of the east ends gained at least 5.4 and 9.8 ps from those stages' estimates to the final
extraction, and none less than 4.6 and 8.9 ps. An end that gains less is left to the ECO on
the final extraction, which takes nothing off and repairs what remains under its margin.

A chain hop from a flip-flop in one tile to a flip-flop in the next is one cycle, closed at the
top through the tile's timing models. The static IR-drop limit of 3% per rail is shared as 1% in
the tile and 2% at the top.

The 8-lane part
---------------

The 800G part's top, ``dfe_array8``, places 8 of the same signed-off tiles in a column. It takes
the tile's GDS, LEF, netlist and Liberty views unchanged. The module ``dfe_array8`` holds one
instance, ``u_array``, of ``dfe_array`` with ``LANES`` at 8, and adds no logic of its own. The
16-lane RTL is not changed. Every name inside the top therefore carries the prefix
``u_array.`` (the tiles are ``u_array.g_lane[0].u_lane`` to ``u_array.g_lane[7].u_lane``).

The part uses the 16-lane top's constraints and the same scripts for every stage of its flow,
run with its own top module and build folder (``make array8-all``). The scripts find the tiles,
pins, synchronizers and registers by query, and the die, pins and trunk follow from the tile's
outline and the number of tiles that synthesis returns, so no figure of either die is written
into the flow.

==========================  ================================  ================================
item                        16-lane top                       8-lane part
==========================  ================================  ================================
top module                  ``dfe_array``                     ``dfe_array8`` (``dfe_array`` at
                                                              ``LANES`` = 8)
tiles                       16                                8, the same macro
die                         82.026 x 2114.64 um               82.026 x 1077.84 um
clock trunk                 four branch levels                three branch levels
strip's clock arm           from the branch of lanes 0 to 7   from the root, which is the
                                                              branch of lanes 0 to 7
chain ready after reset     ``LANES`` + 4 = 20 cycles         12 cycles
core side's wait            ``LANES`` + 6 = 22 cycles         14 cycles
``ID`` register             ``LANES`` field 16                ``LANES`` field 8
lanes with no tile          16 to 31                          8 to 31
sustained throughput        800 symbols a cycle               400 symbols a cycle
planned cells of the top    11,000 (limit 22,000)             5,500 (limit 11,000)
==========================  ================================  ================================

Everything else is shared: clocks, modes, resets and their minimum lengths, port names and
budgets, uncertainty, corners, the insertion cap and skew limit, the layers, the power grid's
settings, the IR-drop shares, the scan architecture and the register map's layout.

Floorplan. The die has the 16-lane top's width (12.096 um west margin, the tile, 8.046 um east
margin), the same 41.04 um strip and the same 129.6 um lane pitch, so lane k sits at
y = 41.04 + 129.6 k um and the die is 41.04 + 8 x 129.6 = 1077.84 um tall. The ``ffe_*`` and
``fec_*`` pins take the rows of the tile pins that they feed, ``clk`` is at the middle of the
west edge (538.92 um), ``scan_out`` is on the north edge, and the register port, both resets,
``scan_en`` and ``scan_in`` are on the south edge.

Clocking. The trunk has the 16-lane top's structure with one level fewer. From the ``clk`` pin
it branches at the middle of lanes 0 to 7 into arms to the groups of four, of two and to each
tile, with a repeater for every lane pitch that an arm spans and a buffer beside each tile's
``clk`` pin. The strip's arm leaves at the branch of lanes 0 to 7, as in the 16-lane top, and
that branch is now the root. The strip's arm and the lowest three branch levels are therefore
those of the 16-lane top, and the trunk drops the 16-lane top's first level, about 520 um of M7
and four repeaters to each side, some 146 ps at SS. Planned from the 16-lane top's figures, the
tile pins come near 210 ps nominal at SS and the latest sink, a flop of the strip, near 436 ps
late-derated (589.2 - 1.05 x 146), against the 595 ps cap. The strip holds fewer flops and
clock gates (683 flip-flops and 19 gates at 8 lanes against 1,091 and 35), so the tree builder
builds another tree, and the strip's offset from the tiles' registers, which sets the east
outputs' hold allowance, is measured on the part's own tree. Array8 run 003 measured, on the
final extraction, the tile pins at 195.2 to 202.7 ps at SS, the latest sink at 385.7 ps
late-derated, the strip's flops 4.2 ps before the tiles' registers at SS and 2.7 ps after them
at FF, and their arrivals 36.1 ps apart over the strip and the tiles (the flow's final
report). The port budgets count from the
mean arrival at the part's own port registers at each corner, which release 1.6's run put
153.4 ps earlier at SS and 129.2 ps earlier at FF than the 16-lane top's. The integration notes give it
by corner.

Power. The grid is the 16-lane top's (rails on M1 and M2, straps on M5 to M9, tiles joined from
their M6 pins to the M7 straps). The top's share of the IR-drop limit is 2% and the tile's 1%.
Each tile draws the same current as in the 16-lane top, and the strip holds about 60% of the
16-lane top's logic, so the top's drop is expected at or below the 16-lane top's 1.76%.

Scan. The 16 chains run from ``scan_in`` through the strip's flops, then through the 8 tiles,
to ``scan_out``. The strip's reg_clk segment with its lockup latch heads each chain, as in the
16-lane top.

Resets. The minimum lengths are the 16-lane top's: ``core_rst_n`` low for 8 ``clk`` cycles and
``reg_rst_n`` for 4 ``reg_clk`` cycles. A core reset reaches tile k after k + 1 hops, so the
last of the 8 tiles is out of reset 12 cycles after the top, and the core side takes no request
for 14 cycles after the pin's rise. Neither length depends on the number of hops, since the
reset travels the chain after the pin has risen. A transfer in flight is covered from the cycle
in which the reset takes effect, at least 6 cycles before the pin's rise: the core side's
completion is last visible then, and it takes no request until 20 cycles (18.8 ns) later. The
``reg_clk`` side needs at most three of its cycles (12 ns) to withdraw ``xreq`` and the
``clk`` side's synchronizer up to three ``clk`` cycles (2.8 ns) to see it, 14.8 ns in all. The
margin needs ``reg_clk`` below (``LANES`` + 9) / 3 ``clk`` periods, 4.33 at 4 lanes, and the
interface manual's port tables allow at most 4.25, so it holds for any ``LANES`` of 4 or more.

Register map. The map keeps its 16-bit layout. The lane field still spans lanes 0 to 31, and
the addresses of lanes 8 to 31 read 0 and ignore writes, as those of lanes 16 to 31 do in the
16-lane top. ``SEQ_CTRL`` and ``ERR_COUNT`` of lanes 8 to 15 read 0 and ignore writes: the chain
master decodes a top register of a lane only below ``LANES``, so such an access goes on no
chain and completes in its grant cycle with data 0, like any other unlisted top address.
``ID`` reads 0x0000_1608 (``ERR_SLICERS`` 22, ``LANES`` 8).

Hold at the west inputs. The tile's minimum input delay of -34 ps was set from the 16-lane
trunk (Timing budgets). Its largest term is the 5% derates on the path from the ``clk`` pin to a
tile pin, about 27 ps at FF on the 16-lane trunk. The 8-lane trunk is roughly half as long, so
that term is about half, and the requirement falls by some 12 ps to roughly 2 to 20 ps by lane.
The tile's budget covers it if flat timing of the 8-lane part at FF asks no west input more than
32 ps beyond the tile's own timing (the 34 ps less the ECO's 2 ps margin). That is measured on
the part's layout as for the 16-lane top, by the hold accounting (``make hold-budget`` at the
8-lane part) and by flat timing, and the part's repair then pads no west input. Should a lane
ask more, the top's ECO pads it on sign-off's extraction, as it would in the 16-lane top.

Verification. The part is judged as the 16-lane top is, at its own level:

=====================================  ====================================================
check                                  run
=====================================  ====================================================
bench, coverage, mutants, sustained    the array bench on ``dfe_array8`` (sign-off's
throughput and latency                 function checks, ``signoff/dfe_array8.toml``)
every sign-off check                   ``signoff run signoff/dfe_array8.toml``, in
                                       ``make signoff``
scan shift through the 16 chains,      ``make checks8``, the project's scripts at the part
four-state run, flat timing, views
against flat timing, insertion and
skew, IR-drop sum, extraction,
SLVT share
the register map of lanes 8 to 31      ``make checks8`` (register map script), at the
                                       part's RTL, and the array bench at 8 lanes
early sign-off and the flow through    CI (``make ci``)
global placement
hand-off set and its read-back         ``make handoff``
=====================================  ====================================================

The array bench takes its last lane with a tile as ``LANES`` - 1. At 8 lanes every access that
its 16-lane runs make to lanes 8 to 15 is checked as an access to a lane without a tile: it is
acknowledged no later than an access to lane 7, returns 0, and a write is read back as 0.

RTL freeze
----------

The RTL is frozen at commit 2ae72f3, the last commit that changed ``rtl/``. Both levels were
routed to GDS from that RTL and went through whole sign-off runs, and line and branch coverage
passes at both levels in every CI run (100% and 100% in the tile, 99.4% and 98.2% in the
array). A later change to the RTL is made as an ECO. The 8-lane part's top module is new and
changes no frozen file.
