Array 002: clock trunk, routing and the first sign-off run
==========================================================

The top was rebuilt against the tile's routed hand-off views and taken from placement through
the clock trees, repair at SS and FF, global and detailed routing, fill, extraction, the GDS
and the picture (``make array-all THREADS=6``), then through one whole sign-off run
(``signoff run signoff/dfe_array.toml -j 6``, 50 minutes). The stages took 5 s (synthesis),
18 s (to placement), 16 s (clock trees), 37 s (routing), 11 s (final) and 30 s (GDS).

Figures by stage
----------------

Arrivals are the midpoint of early and late at SS, in ps. Tile registers are the tile pins
plus the tile's own insertion from its SS view (154 ps). Skew is the spread over the strip's
flops and the tile registers. All rows but the last use global routes, the last extracted
wires.

=======================  ========  =======  =========  ===========  =====  ==========  ======
stage                    SS setup  FF hold  tile pins  strip flops  skew   hold cells  cells
=======================  ========  =======  =========  ===========  =====  ==========  ======
placement, ideal clock   +67.7     n/a      n/a        n/a          n/a    0           14,194
tree, before repair      +49.9     -15.5    324.3      482.5        46.6   0           n/a
tree, repaired           +92.8     +8.0     324.3      482.0        48.8   477         17,254
global routes, repaired  +83.8     +8.0     n/a        n/a          n/a    1,532       20,046
routed, extracted        +79.0     +6.9     301.2      454.4        38.7   1,532       20,046
=======================  ========  =======  =========  ===========  =====  ==========  ======

Cells leave out the tiles, 14,922 taps and 1,270,036 fill cells, and count the 8,150 port
buffers. 58 of them (0.29%) are SLVT, all on the trunk. The worst setup path at SS runs from
tile 0's ``rpt_out_count`` into ``g_error_counter[3]``, and the worst hold end at FF is
``u_chain_master.req_wdata[0]``. Between tiles the worst hop has +398.4 ps of setup at SS and
+44.3 ps of hold at FF (lane 7 to 8, whose clocks part at the root). ``reg_clk`` has +811.2 ps
and +9.4 ps.

Clock trunk
-----------

The core clock runs from the west pin through a binary tree of BUFx16f SLVT buffers along the
west margin: one buffer for each arm at every branch point, a repeater for every further lane
pitch, and a BUFx12f SLVT buffer beside each tile's ``clk`` pin, nine buffers to every tile.
The routed wire from the root to each tile pin is 984.2 to 992.7 um, 963 to 967 um of it on
M7. The strip's arm leaves the branch point of lanes 0 and 1 for a tap in the middle of the
strip, under which the tree builder made the strip's tree, with one buffer behind each of the
35 clock gates. On extracted wires:

======  ===============  ===============  ===================  ==============  ====
corner  tile pins        tile registers   strip flops          late insertion  skew
======  ===============  ===============  ===================  ==============  ====
SS      299.7 to 303.3   453.7 to 457.4   443.9 to 482.6       516.0           38.7
TT      232.1 to 235.3   345.3 to 348.4   343.6 to 376.0       401.8           32.4
FF      196.7 to 199.6   287.7 to 290.6   290.4 to 319.3       340.9           31.6
======  ===============  ===============  ===================  ==============  ====

The mean of the strip's flops lies 0.9 ps before that of the tile registers at SS and 7.8 ps
after it at FF, so no delay buffer went ahead of the tap. The ``reg_clk`` flops arrive at 241 to 259 ps at SS.

Four things had to change on the way.

- Twice the minimum M7 width (64 nm) is not in the layer's width table and is an even multiple
  of the minimum, which the deck's M7.W.3 refuses. The trunk rule is 160 nm wide. Extraction
  gives it the resistance of a minimum wire (1,611 ohm on a 128.6 um arm, 12.5 ohm/um), so the
  width buys no delay.
- With the wide rule alone the global router put 9 of the 57 arms on M3 or M5, and the tile
  arms, which end on a macro pin, fell outside the clock layers. Tile pins then spread over
  40 ps on global routes while the detailed routes were all on M7. The rule now carries a
  wide spacing on M2 to M5, every arm ends on a buffer, and the spread is 5 ps.
- The tree builder balances each listed net on its own, so listing the gated clocks left the
  strip's flops spread over 140 ps. Leaving them out left 32 flops on one ICGx1 at 214 ps of
  slew. A buffer behind each gate, then one tree over the tap, gave a 38 ps spread and
  48 ps of slew.
- Hold repair padded ends that met the margin as well as those that missed it: 5,186 delay
  cells for 603 ends, most on ``fec_data`` in the east margin. With ``-hold_missed_only`` it
  took 477 in the tree stage and 1,055 on the global routes.

Electrical repair added 2,032 buffers in the tree stage and 1,491 on the global routes, most
of them for the sharper edges that the router asks of nets into and over the tiles (RSZ-9972),
which no limit of the specification asks for.

Routing
-------

Global routing ended without overflow (1,410 tracks short after the first routes, the
tightest gcell at 81%, at the south end of the west margin). Detailed routing left 48
violations after four rounds, three at the same pins of every tile:

========================  =====  ====================================================
pin of the tile           layer  marker
========================  =====  ====================================================
``ffe_data[352]``, west   M4     spacing to the tile's own ``ffe_data[353]`` wire
``req_in_wdata[8]``       M5     short with the tile's via pad of the same net
``rsp_in_rdata[20]``,     M4     short between the two top nets, which both detour
``rsp_in_rdata[26]``             through the tile's pin band
========================  =====  ====================================================

At these pins the tile's own wiring ends in the 84 nm pin band, and the abstract shows it as
an obstruction touching the pin. The detailed router left the same 48 with another seed and
with off-track wires. Extraction ran past the 16 real shorts, so the timing above counts them
as connected.

Sign-off run
------------

Sign-off read setup +89.2 ps and hold +5.8 ps over both modes and three corners, a clock
latency of 503.7 ps and a skew of 38.3 ps at SS, 29.7 ps of clock slew at TT, 10.6 ps of port
skew, 313.5 mW (304.5 mW of it in the tiles) and 1.46% of static drop. Lock, size, design,
placement, bench, power, coverage, parasitics, slack, electrical, corners, gatesim, grid,
macros, ir, mutants, clocks, exceptions, constrained, sdc, levels and goals passed (22
checks). These did not:

============  =================================================================================
check         finding
============  =================================================================================
structure     the 16 lockup latches ``scan_lockup_*`` are not listed under ``[[allow]]``
equiv, rtl    16 of 8,240 tile inputs differ: tile 0's ``scan_in[0..15]`` are fed by the
              strip's chains, not by the ports
crossings     84 crossings with no ``[[crossing]]``: the ``xreq``, ``xdone`` and idle flags
              into their synchronizers, the read data and the request's hold registers
routing       672 markers: 608 LEF58 end-of-line keep-outs on M5 and 32 on M4 at tile pins,
              16 shorts on M4 and 16 on M5 at the pins named above
lvs           16 shorts, the pairs at ``rsp_in_rdata[20]`` and ``[26]``
drc           21 markers of V4.S.1-2-3 in the 382 windows checked, top cuts within 33 nm of
              the tile's own cuts at its west, south and north pins
record        ``runs/signoff.csv`` has no row for the array
============  =================================================================================

The first three want entries in the sign-off configuration: with an ``[[allow]]`` for the
latches, three ``[[crossing]]`` entries and tile 0's ``scan_in`` held at 0 under
``[[inserted]]``, a scratch copy of it passed structure, equiv, rtl and crossings. The routing,
lvs and drc findings come from the tile's pin bands: the checker sees end-of-line keep-outs
that the detailed router does not, and the abstract carries no cut layers, so the router
cannot keep its V4 cuts clear of the tile's. An earlier partial run also found 50 hold misses of 260 ps in shift
mode, on the request crossing from ``reg_clk`` to ``clk``. The shift constraints now keep that
crossing without a hold check, as the mission constraints do, and shift timing passes.

Not checked: the deck ran on a fifth of the die's windows, the tiles were timed by their views
and not flat, and the padding of the strip's arm was tried only with a tile insertion raised
by 45 ps in a scratch run, where one buffer brought the strip from 41.0 to 11.7 ps short.
