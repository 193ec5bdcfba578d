Egeria-DFE interface
====================

This manual gives everything that can be seen at the ports and registers of the lane tile
``dfe_lane`` and of the array ``dfe_array``. It is the reference for the testbenches and the
reference model. The internal structure is described in the specification.

Conventions
-----------

Every port of the core domain is sampled at the rising edge of ``clk``. "Cycle n" is the clock
period that ends with the n-th rising edge, and the value of a register output "in cycle n" is
the value that it takes after the edge that starts cycle n. An input "in cycle n" is sampled at
the edge that ends cycle n. The same convention holds for ``reg_clk`` on the register port.

Sample i of a block (i = 0 first in time) is ``data[8*i+7:8*i]`` in two's complement. Decision i
is ``fec_data[2*i+1:2*i]``, Gray coded.

========  ============  ===========
level     Gray code     nominal
========  ============  ===========
0         00            -96
1         01            -32
2         11            32
3         10            96
========  ============  ===========

Lane tile ports
---------------

All ports are on ``clk``. Widths are in bits.

=====================  =====  ======  =======================================================
port                   width  dir     function
=====================  =====  ======  =======================================================
``clk``                1      in      core clock, 941 ps or slower
``ffe_valid``          1      in      block valid
``ffe_data``           400    in      50 samples
``fec_valid``          1      out     decision block valid
``fec_data``           100    out     50 Gray-coded decisions
``req_in_valid``       1      in      request from the south
``req_in_write``       1      in      1 for a write
``req_in_hop``         4      in      hops still to go
``req_in_addr``        8      in      lane register address
``req_in_wdata``       32     in      write data
``req_out_*``          46     out     the same fields, to the north
``frame_in``           1      in      report frame pulse from the south
``frame_out``          1      out     report frame pulse to the north
``rsp_out_valid``      1      out     response to the south
``rsp_out_rdata``      32     out     read data (0 for a write)
``rsp_in_*``           33     in      the same fields, from the north
``rpt_out_valid``      1      out     margin report to the south
``rpt_out_lane``       4      out     lane distance of the reporting tile
``rpt_out_count``      10     out     margin events in the frame
``rpt_in_*``           15     in      the same fields, from the north
``rst_in_n``           1      in      synchronous core reset, active low
``rst_out_n``          1      out     the reset, registered, to the north
``scan_en_in``         1      in      scan enable
``scan_en_out``        1      out     scan enable, buffered through
``scan_in``            16     in      scan chain inputs, south edge
``scan_out``           16     out     scan chain outputs, north edge
=====================  =====  ======  =======================================================

The scan outputs are driven low in the RTL and are connected to the chains when the chains are
stitched in the layout.

Array ports
-----------

``LANES`` is a parameter of ``dfe_array`` (16 here; 4 to 16). Lane k uses
``ffe_data[400*k+399:400*k]``, ``ffe_valid[k]``, ``fec_data[100*k+99:100*k]`` and ``fec_valid[k]``,
which reach tile ``g_lane[k].u_lane`` unregistered.

The 800G part's top, ``dfe_array8``, has these ports at ``LANES`` = 8 (``ffe_valid[7:0]``,
``ffe_data[3199:0]``, ``fec_valid[7:0]``, ``fec_data[799:0]``), and everything in this manual
holds for it with ``LANES`` at 8. Its ``ID`` register reads 0x0000_1608.

=====================  ===========  ======  ==================================================
port                   width        dir     function
=====================  ===========  ======  ==================================================
``clk``                1            in      core clock, 941 ps or slower
``reg_clk``            1            in      register port clock, 4 ns and no slower,
                                            and at least 2.5 ``clk`` periods;
                                            asynchronous to ``clk``
``core_rst_n``         1            in      core reset, asynchronous, active low
``reg_rst_n``          1            in      register port reset, asynchronous, active low
``ffe_valid``          LANES        in      block valid of each lane
``ffe_data``           400 x LANES  in      samples of each lane
``fec_valid``          LANES        out     decision block valid of each lane
``fec_data``           100 x LANES  out     decisions of each lane
``reg_req``            1            in      register request, on ``reg_clk``
``reg_write``          1            in      1 for a write
``reg_addr``           16           in      register address
``reg_wdata``          32           in      write data
``reg_ack``            1            out     acknowledge
``reg_rdata``          32           out     read data, valid while ``reg_ack`` is high
``scan_en``            1            in      scan enable
``scan_in``            16           in      scan chain inputs
``scan_out``           16           out     scan chain outputs
=====================  ===========  ======  ==================================================

Equalizer behaviour
-------------------

A lane decides each block against a reference table of 16 entries ``ref[p][c]``, the upper byte
(signed) of 16-bit signed accumulators ``acc[4*p+c]``, where p is the previous level and c the
current level.

Thresholds. For each previous level p and k = 0, 1, 2 the threshold is
``t[p][k] = (ref[p][k] + ref[p][k+1]) >>> 1``, the sum taken in 9 bits and shifted arithmetically,
so it rounds down.

Slicing. A sample x with previous level p gets level 3 if ``x >= t[p][2]``, else 2 if
``x >= t[p][1]``, else 1 if ``x >= t[p][0]``, else 0. Comparisons are signed. The order of the
thresholds is not assumed.

Decisions. The lane holds a 2-bit state s, the level of the last symbol of the last valid block
(0 after reset). In a block, symbol 0 is sliced with p = s and symbol i with p = the level of
symbol i - 1. A valid block sets s to the level of its symbol 49. A block with ``ffe_valid`` low
is decided in the same way, appears at the east port with ``fec_valid`` low and its decisions on
``fec_data``, and changes neither the state nor the table.

Latency. A block presented at the west port in cycle t appears at the east port in cycle t + 6,
for every block. With r the first cycle in which ``rst_in_n`` is low, the thresholds are defined
from cycle r + 5, so ``fec_data`` is fully defined from cycle r + 10 on, provided ``ffe_data`` is
defined from cycle r + 4. ``fec_valid`` and every chain output are defined from cycle r + 3.

Error slicing. ``ERR_SLICERS`` (22 here) symbols of each block are error sliced, at positions
``E0`` to ``E0 + ERR_SLICERS - 1`` with ``E0 = (50 - ERR_SLICERS) / 2`` (14 to 35 here). For such a
symbol with sample x, level c and previous level p, the error is ``e = x - ref[p][c]`` in 9 bits.
Its sign is +1 for ``e >= 0`` and -1 otherwise. It is a margin event if ``|e| > ERR_LIMIT``.
Only valid blocks are error sliced.

Update. For each entry j the lane sums the signs of the block's error-sliced symbols with
``4*p+c = j``. When ``ADAPT_CTRL.enable`` is 1, every entry becomes
``acc[j] + (sum[j] << ADAPT_CTRL.step)``, saturated to -32768 and 32767.

Adaptation timing. For the block presented in cycle t:

=========  ==============================================================================
cycle      event
=========  ==============================================================================
t - 1      the table as it stands in this cycle gives the thresholds that slice the block
t + 4      the state s as it stands in this cycle gives the decisions; s is updated at the
           end of this cycle
t + 5      the error slicers read the table and ``ERR_LIMIT`` as they stand in this cycle
t + 6      the decisions are at the east port
t + 7      the update is applied at the end of this cycle, with ``ADAPT_CTRL`` as it stands
           in this cycle; the block's margin events are counted at the end of this cycle
t + 8      the table holds the update
t + 9      the first block sliced with thresholds that include the update is presented
=========  ==============================================================================

Lane registers
--------------

Each tile has the following registers, addressed by ``req_in_addr``. Addresses not listed read
0 and ignore writes, and are answered like the others.

=======  ==============  ====  =====================================================  ==========
address  name            kind  fields                                                 reset
=======  ==============  ====  =====================================================  ==========
0x00     ``ADAPT_CTRL``  RW    [0] enable, [6:4] step                                 0
0x01     ``ERR_LIMIT``   RW    [7:0] error limit, unsigned                            40
0x02     ``STATUS``      RO    [1:0] state s, [25:16] margin events that the tile's   0
                               next report will carry, counted up to the cycle
                               before the read
0x10+j   ``ACC[j]``      RW    [15:0] accumulator of entry j = 4*p + c                see below
=======  ==============  ====  =====================================================  ==========

Unlisted bits read 0. The reset value of ``ACC[4*p+c]`` is the nominal level of c in the upper
byte and 0 in the lower byte (0xA000, 0xE000, 0x2000, 0x6000 for c = 0 to 3), for every p.

A write to ``ACC[j]`` in the same cycle as an update of the table takes effect for entry j, and
the update of that entry is dropped; the other entries are updated.

Chain protocol
--------------

Requests travel north and responses and reports travel south. Every tile registers each chain
signal once on the way through. For a tile, with a request on ``req_in`` in cycle r:

- ``hop`` = 0: the tile performs the access in cycle r + 1. A write lands at the end of cycle
  r + 1. A read returns the register as it stands in cycle r + 1. The response is on
  ``rsp_out`` in cycle r + 2, with ``rdata`` 0 for a write. The request goes no further.
- ``hop`` > 0: the request is on ``req_out`` in cycle r + 1 with ``hop`` less one.

The data fields are registered in every cycle, whatever the valid bits carry: ``req_out``
carries ``req_in``'s fields with ``hop`` less one (modulo 16), ``rsp_out`` carries ``rsp_in``'s data
unless the tile answers, and ``rpt_out`` carries ``rpt_in``'s count with ``lane`` plus one (modulo
16) unless the tile reports. The chain reset clears every field to 0.

A response on ``rsp_in`` in cycle r is on ``rsp_out`` in cycle r + 1, unchanged. The chain
carries one transaction at a time, so a local response and a forwarded one never meet.

A pulse on ``frame_in`` in cycle f is on ``frame_out`` in cycle f + 1, whatever the request bus
carries. The tile then puts its own report on ``rpt_out`` in cycle f + 2, with ``lane`` = 0 and
``count`` equal to the margin events counted in cycles up to f since its previous report (or
reset), saturated at 1023. Events counted in cycle f + 1 and later go into the next report.
A report on ``rpt_in`` in cycle r is on ``rpt_out`` in cycle r + 1 with ``lane`` increased by one,
unless the tile puts its own report there in that cycle, which then takes the slot. With the
array's frame period of 32 cycles this never happens.

Reset. ``rst_in_n`` low in cycle r is on ``rst_out_n`` in cycle r + 1. The chain registers clear
at the end of cycle r + 1, and the rest of the tile at the end of cycle r + 2. ``rst_in_n`` must
stay low for at least 4 consecutive cycles. If ``rst_in_n`` rises in cycle r0 (high in r0, low in
r0 - 1), a request on ``req_in`` is accepted from cycle r0 + 1, and a block is accepted from the
one presented in cycle r0 + 2. Blocks presented earlier leave the east port with ``fec_valid``
low. After the reset the table holds its reset values and the thresholds follow from them.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` rises. ``reg_rdata``
is valid while ``reg_ack`` is high (0 for a write). The host then lowers ``reg_req``, and the port
lowers ``reg_ack`` in the next cycle. A new request may be raised in the cycle after ``reg_ack``
has been seen low.

The port takes ``reg_write``, ``reg_addr`` and ``reg_wdata`` once for each request, at the end of
the cycle in which it accepts the request, and a change of the fields after that cycle does not
change the transfer. This holds also when a core reset makes the core side perform the transfer
after the reset. The port accepts a request in the first cycle in which ``reg_req`` is high and
both sides are idle. A request raised after an acknowledged transfer, with no reset asserted
and neither clock stopped since the port accepted that transfer, is therefore accepted in its
first cycle.

Address map:

===============================  ======================================================
``reg_addr``                     target
===============================  ======================================================
``0x0000`` to ``0x1FFF``         top registers (below)
``0x8000 + 0x100*L + A``         lane L (0 to 31), lane register A (0x00 to 0xFF)
other                            none: reads 0, writes ignored
===============================  ======================================================

A lane L at or above ``LANES`` has no tile: its addresses read 0 and ignore writes.

Top registers:

=============  ================  ====  =============================================  ==============
address        name              kind  fields                                         reset
=============  ================  ====  =============================================  ==============
0x0000         ``ID``            RO    [7:0] LANES, [15:8] ERR_SLICERS                parameters
0x0001         ``SEQ_CFG``       RW    [2:0] coarse step, [6:4] fine step,            0x0800_0026
                                       [31:16] acquisition length in cycles
0x0010 + L     ``SEQ_CTRL[L]``   RW    [1:0] sequencer state: 0 off, 1 acquire,       0
                                       2 track, 3 freeze
0x0020 + L     ``ERR_COUNT[L]``  RW    [31:0] margin events reported by lane L,       0
                                       saturating; a write of any value clears it
=============  ================  ====  =============================================  ==============

``SEQ_CTRL`` and ``ERR_COUNT`` have 16 slots each, for lanes 0 to 15, so ``0x0010 + L`` of a lane
at 16 or above is ``ERR_COUNT[L - 16]``. Other top addresses, and the slots of lanes from
``LANES`` to 15, read 0 and ignore writes. Unlisted bits read 0.

Adaptation sequencers
~~~~~~~~~~~~~~~~~~~~~

Each lane has a sequencer that writes the lane's ``ADAPT_CTRL`` through the chain:

==========  ======================================  =====================================
state       ``ADAPT_CTRL`` written                  next
==========  ======================================  =====================================
off         0                                       stays
acquire     enable 1, coarse step                   track after the acquisition length
track       enable 1, fine step                     stays
freeze      enable 0, fine step                     stays
==========  ======================================  =====================================

A host write to ``SEQ_CTRL[L]`` sets the state and restarts the acquisition count, and writes
the new state's ``ADAPT_CTRL`` to lane L. Its ``reg_ack`` rises only after lane L has answered
that write. The step values are taken from ``SEQ_CFG`` when the write is sent. In acquire the
sequencer counts clock cycles from the cycle after the host write, in a 16-bit count; in the
cycle in which the count equals the acquisition length it enters track (so after the length
plus one cycles) and writes lane L again. That write waits for the chain like any other. A
length written below the running count is reached only after the count wraps.

Acquisition from the reset table is specified for channels in which every level, after every
previous level, lies on its own side of the reset thresholds (-64, 0 and 64). For other
channels the host writes an estimate of the references into ``ACC`` before it starts
acquisition.

Requests that meet
~~~~~~~~~~~~~~~~~~

================================================  =============================================
case                                              outcome
================================================  =============================================
host write to lane ``ADAPT_CTRL`` while that      the write is dropped and acknowledged; reads
lane's sequencer is not off                       always go to the lane
host write to ``SEQ_CTRL[L]`` while the           the host's state stands; the pending write is
sequencer's own write for lane L is pending       replaced by the host's, which carries the new
                                                  state
sequencer enters track while its previous write   the lane receives both writes in order; the
is on the chain                                   last carries track
host write to ``SEQ_CTRL[L]`` in the cycle of     the host's state stands and no further write
an acquire-to-track change                        is sent for the change
host clear of ``ERR_COUNT[L]`` in the cycle       the counter takes the report's count: no
that a report of lane L arrives                   event is lost
register write to ``ACC[j]`` in the cycle of a    the write stands; the update of entry j is
table update                                      dropped
host requests and sequencer writes at the         one transaction at a time, granted round
chain                                             robin; the order between requesters is free
================================================  =============================================

The host writes ``ADAPT_CTRL`` of a lane only while the lane's sequencer is off. Because the
write that turns a sequencer off is acknowledged after it has reached the lane, a later host
write to that lane's ``ADAPT_CTRL`` always lands after it.

Reports
~~~~~~~

The array sends a frame pulse every 32 cycles. Lane L's report reaches the top with ``lane`` = L
and adds its count to ``ERR_COUNT[L]``, which saturates at 0xFFFF_FFFF.

Resets
~~~~~~

Both resets are asynchronous at the pins. Each passes a two-stage synchronizer in its own
domain, so it takes effect, and ends, two cycles of its clock after the pin changes.

==============  ============================  ================================================
reset           minimum length                effect
==============  ============================  ================================================
``core_rst_n``  8 ``clk`` cycles              clears the core side of the register port, the
                                              chain master, the sequencers, the error
                                              counters and, through the chain, every tile
``reg_rst_n``   4 ``reg_clk`` cycles          clears the ``reg_clk`` side of the register
                                              port: ``reg_ack`` and ``reg_rdata`` go to 0
==============  ============================  ================================================

Both clocks must run during a reset. Outside a reset either clock may stop; a transfer waits
until both run. After power-up, ``reg_rst_n`` must have been low for its minimum length before
``core_rst_n`` is released (both held low from power-on meets it). The register port takes no
request while the core domain or any tile is in reset: a request waits until ``LANES + 4`` cycles after the core side
leaves reset, which covers the reset's passage along the whole chain.

A reset of one domain alone:

- ``reg_rst_n`` during a transfer: once the port is in reset (two ``reg_clk`` cycles after the
  pin falls) the transfer is not acknowledged; a completion seen before that is acknowledged as
  usual. If the core side had
  taken it, it is performed and its completion is discarded. The next request is accepted only
  after the core side has finished the old one. A request raised in the first cycle after the
  reset ends is served normally. A host that keeps ``reg_req`` high through the reset has it
  taken as a new request.
- ``core_rst_n`` during a transfer: if the port had already seen the completion, the transfer is
  acknowledged with the data that was read, and it is not performed again. Otherwise the
  transfer is performed once the core side is out of reset and then acknowledged. A write can
  then have taken effect before the reset too.
