Release 1.6 sign-off run
========================

One ``make signoff THREADS=6`` ran in a fresh clone of commit 195684e, placed beside the locked
limits so that the lock check ran, with an empty build folder and an empty HOME, and
``make handoff THREADS=6`` followed in the same clone on the same layouts (23:37 on 2026-12-25
to 03:51 on 2026-12-26). The run built all three levels from the committed files to
GDS, the ECO stages included, ran the sign-off command on the tile, the 16-lane top and the
8-lane part at 6 jobs, then ``make checks`` and ``make checks8``, and the hand-off. The
sign-off reports were written at 00:09 (tile), 01:39 (16-lane top) and 02:34 (part); the
project scripts ended at 02:47 and the hand-off at 03:51. CI ran beside the run
for its first 29 minutes. Its layouts are lane run 008, array run 008 and array8 run 003,
rebuilt exactly (below).

Release 1.6 is signed off. All three levels gave SIGNOFF PASS, every project script passed at
both tops (``checks: 10 passed, 0 failed`` twice), and the hand-off read back 72 of 72 slacks within 1 ps of sign-off.

The change
----------

The tops' clock trees below the trunk, the strip's tree and the ``reg_clk`` tree, are built to
20 ps of skew and 40 ps of sink slew at SS with at most 8 flops a leaf, and the clock tree
stage of both levels fails where the tree builder warns that it did not keep a limit that it
was given, or where a register clock pin's slew on the stage's global routes is over the limit
(specification, Clocking). Release 1.5's tops had been built with those limits given a
thousand times too small. The tile is unchanged. The builds that chose the settings and
measured again the choices made under the old limits are in runs/array_008_tree_limits.rst.

Verdict lines
-------------

Per-check lines of the three sign-off runs, seconds from each run's start::

    signoff 1.6d: dfe_lane (block, asap7)
    PASS  lock 2 of 2, placement 4 of 4, size 2 of 2, structure 6 of 6, design 14 of 14,
          lvs 7 of 7, electrical 13 of 13, parasitics 3 of 3, corners 11 of 11, slack 30 of 30,
          crossings 2 of 2, grid 7 of 7, routing 6 of 6, equiv 5 of 5, coverage 3 of 3,
          bench 12 of 12, exceptions 3 of 3, clocks 10 of 10, constrained 19 of 19, sdc 20 of 20,
          rtl 6 of 6, gatesim 18 of 18, drc 3 of 3, mutants 2 of 2, power 3 of 3, ir 2 of 2,
          goals 5 of 5, record 17 of 17
    N/A   frozen, rebuilt, antenna, macros, levels, faults
    SIGNOFF PASS dfe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff 1.6d: dfe_array (block, asap7)
    PASS  lock 2 of 2, size 2 of 2, structure 7 of 7, design 14 of 14, equiv 6 of 6, rtl 6 of 6,
          bench 16 of 16, coverage 3 of 3, lvs 7 of 7, crossings 7 of 7, placement 4 of 4,
          parasitics 3 of 3, slack 36 of 36, electrical 13 of 13, corners 11 of 11, grid 7 of 7,
          gatesim 24 of 24, power 4 of 4, macros 7 of 7, ir 2 of 2, mutants 2 of 2 (3084 s),
          clocks 10 of 10, exceptions 3 of 3, constrained 19 of 19, sdc 21 of 21, routing 6 of 6,
          drc 3 of 3 (5374 s), levels 1 of 1, goals 2 of 2, record 17 of 17
    N/A   rebuilt, frozen, antenna, faults
    SIGNOFF PASS dfe_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    signoff 1.6d: dfe_array8 (block, asap7)
    PASS  lock 2 of 2, size 2 of 2, structure 7 of 7, design 14 of 14, equiv 6 of 6,
          parasitics 3 of 3, slack 36 of 36, electrical 13 of 13, corners 11 of 11, grid 7 of 7,
          crossings 7 of 7, placement 4 of 4, lvs 7 of 7, rtl 6 of 6, macros 7 of 7,
          routing 6 of 6, clocks 10 of 10, constrained 19 of 19, exceptions 3 of 3, sdc 21 of 21,
          power 4 of 4, bench 16 of 16, coverage 3 of 3, ir 2 of 2, gatesim 24 of 24,
          mutants 2 of 2 (3256 s), drc 3 of 3 (3317 s), levels 1 of 1, goals 2 of 2,
          record 17 of 17
    N/A   rebuilt, frozen, antenna, faults
    SIGNOFF PASS dfe_array8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lines are condensed from the run's log, one check for each of its lines there; the notes
that the command printed are in the earlier records and were the same here but for the
mutant survivors below. The top's DRC ran on 382 of the die's 1,908 windows, as the command
draws them.

Sign-off's figures lines::

    figures: bench_symbols_per_cycle=50 bench_latency_cycles=6 synth_cells=22443 die_area_um2=7652.6 core_area_um2=7256.5 cell_area_um2=3699.5 wire_length_um=1.544e+05 power_mw=18.85 period_ns=0.941 setup_slack_ns=0.041419 hold_slack_ns=0.002109 timed_endpoints=15158 exceptions=2 excepted_endpoints=0 tile_aspect=1.9983
    figures: bench_symbols_per_cycle=800 bench_latency_cycles=6 synth_cells=5384 die_area_um2=1.7346e+05 core_area_um2=1.7341e+05 cell_area_um2=1899.9 wire_length_um=1.7855e+05 power_mw=310.04 period_ns=0.941 setup_slack_ns=0.08184 hold_slack_ns=0.002226 timed_endpoints=24116 exceptions=26 excepted_endpoints=258 max_delays_ns=31.116
    figures: bench_symbols_per_cycle=400 bench_latency_cycles=6 synth_cells=3278 die_area_um2=88411 core_area_um2=88367 cell_area_um2=1123.9 wire_length_um=1.0875e+05 power_mw=155.23 period_ns=0.941 setup_slack_ns=0.043046 hold_slack_ns=0.00543 timed_endpoints=12596 exceptions=26 excepted_endpoints=258 max_delays_ns=30.774

The worst slacks, from the reports: the tile's setup (+41.4 ps) from ``u_regs.adapt_step[0]``
into an adaptation accumulator and its hold (+2.1 ps) on a scan input of the error delay line;
the 16-lane top's setup (+81.8 ps) from tile 0's ``rsp_out_rdata[2]`` into the crossing's
``core_rdata[2]`` and its hold (+2.2 ps) on a scan input of the chain master from an error
counter; the part's setup (+43.0 ps) from tile 0's ``rpt_out_count[0]`` into the count of
error counter 5, behind its clock gate, and its hold (+5.4 ps) on a scan input between two
error counters. Static IR drop: tile 0.51% (VDD), 16-lane top 1.03% (VSS) and 0.81% (VDD),
part 0.76% (VSS) and 0.75% (VDD), the tops' worst at the strip's clock leaf buffers beside the
west margin or, for the part's VSS, at tile 2's pins. Mutants: the tile 30 of 30 and 18 of 20,
the 16-lane top 27 of 30 and 19 of 20, the part 28 of 30 and 19 of 20; the survivors are the
ones listed in the design review (Surviving mutants).

The record
----------

The record check compared each level's figures with runs/signoff.csv, 17 of 17 within 2%. The
file held the power of release 1.5's tops (311.854 and 156.199 mW). Afterwards the power check
of each top was run alone with ``--record`` in the working checkout, on the same layouts and
the same tile report, which wrote this run's 310.036 and 155.226 mW into it; no other row
changed.

Project scripts
---------------

``make checks`` (16-lane top)::

    PASS extraction dfe_lane: 182 clock nets within 1% in resistance and capacitance
    PASS extraction dfe_array: 173 clock nets within 1% in resistance and capacitance
    PASS tile_utilization: 51.53% (target 52%, within 3 points)
    PASS vt_share: worst level 0.33% SLVT (limit 32%)
    PASS clock_insertion: tile insertion 156.6 ps (limit 250), tile spread 15.2 ps (limit 80), port registers off mean 4.2 ps (limit 25), insertion 541.6 ps (limit 595), skew 36.6 ps (limit 100)
    PASS flat_timing: worst setup 30.6 ps (func ss), worst hold 2.1 ps (func ff), limit 0
    PASS model_vs_flat: worst difference -3.1 ps (limit 10) at g_lane[1].u_lane/req_out_wdata[28], setup in shift at ff, 92160 slacks compared
    PASS ir_sum: VSS 1.339% (limit 3% per rail)
    PASS scan_shift: dfe_lane, 16 chains of 229 to 230 flops each carried a 64-bit pattern intact
    PASS scan_shift: dfe_array, 16 chains of 3731 to 3749 flops each carried a 64-bit pattern intact
    PASS four_state: array RTL, 0 unknown samples of outputs and chain controls after reset (limit 0), 240 clk cycles
    PASS four_state: tile netlist, 0 unknown samples of outputs after reset (limit 0), 117 cycles
    PASS register_map: dfe_array, 320 addresses of lanes 16 to 31 read 0 after a write, lanes 0 to 15 at reset values, ID 0x00001610, 722 accesses acknowledged within 13 reg_clk cycles
    checks: 10 passed, 0 failed

``make checks8`` (8-lane part)::

    PASS extraction dfe_lane: 182 clock nets within 1% in resistance and capacitance
    PASS extraction dfe_array8: 100 clock nets within 1% in resistance and capacitance
    PASS tile_utilization: 51.53% (target 52%, within 3 points)
    PASS vt_share: worst level 0.26% SLVT (limit 32%)
    PASS clock_insertion: tile insertion 156.6 ps (limit 250), tile spread 15.2 ps (limit 80), port registers off mean 4.2 ps (limit 25), insertion 385.7 ps (limit 595), skew 39.7 ps (limit 100)
    PASS flat_timing: worst setup 39.9 ps (func ss), worst hold 2.1 ps (func ff), limit 0
    PASS model_vs_flat: worst difference -3.1 ps (limit 10) at u_array.g_lane[1].u_lane/req_out_wdata[28], setup in func at ff, 45696 slacks compared
    PASS ir_sum: VDD 1.262% (limit 3% per rail)
    PASS scan_shift: dfe_lane, 16 chains of 229 to 230 flops each carried a 64-bit pattern intact
    PASS scan_shift: dfe_array8, 16 chains of 1873 to 1883 flops each carried a 64-bit pattern intact
    PASS four_state: array RTL of dfe_array8, 0 unknown samples of outputs and chain controls after reset (limit 0), 240 clk cycles
    PASS four_state: tile netlist, 0 unknown samples of outputs after reset (limit 0), 117 cycles
    PASS register_map: dfe_array8, 496 addresses of lanes 8 to 31 read 0 after a write, lanes 0 to 7 at reset values, ID 0x00001608, 1034 accesses acknowledged within 10 reg_clk cycles
    checks: 10 passed, 0 failed

Crossing delays
---------------

The register port's crossings from the sign-off static timing of the ``func`` mode at SS
(timing/func/SS/sta.tsv of each top's sign-off folder), read after the run; each is bounded to
941 ps, so its delay is 941 ps less the slack. The lines are condensed: the cells' suffixes
and the part's source paths are shortened::

    dfe_array   u_crossing.u_xreq_sync.first_stage/D  from u_register_port.xreq        slack 0.817077 ns  (124 ps)
    dfe_array   u_register_port.u_idle_sync.first_stage/D  from u_crossing.core_idle   slack 0.836041 ns  (105 ps)
    dfe_array   u_register_port.u_xdone_sync.first_stage/D  from u_crossing.xdone      slack 0.820166 ns  (121 ps)
    dfe_array8  u_array.u_crossing.u_xreq_sync.first_stage/D  from ...xreq             slack 0.810882 ns  (130 ps)
    dfe_array8  u_array.u_register_port.u_idle_sync.first_stage/D  from ...core_idle   slack 0.834657 ns  (106 ps)
    dfe_array8  u_array.u_register_port.u_xdone_sync.first_stage/D  from ...xdone      slack 0.821843 ns  (119 ps)

The ``xreq`` and idle-flag crossings together, 229 ps (16 lanes) and 236 ps (part), are the
figures that the specification (Register port and crossing) sets against the one ``clk``
period that the interface manual's bound of 2.5 ``clk`` periods for ``reg_clk`` leaves.

Before and after
----------------

Release 1.5's figures come from its record, this run's from its sign-off reports, its project
scripts, its hand-off check and ``make hold-budget`` on the same layouts (in the working
checkout, whose netlists and DEFs equal this run's byte for byte).

=============================  ==============  ==============  ============  ============
figure                         1.5, 16 lanes   1.6, 16 lanes   1.5, 8 lanes  1.6, 8 lanes
=============================  ==============  ==============  ============  ============
hold buffers, tile             576             576             576           576
hold buffers, top              793             133             69            72
  of them east outputs         664             0               0             0
hold buffers with the tiles    10,009          9,349           4,677         4,680
placed cells, top              18,926          18,264          11,135        10,720
placed cells with the tiles    411,102         410,440         207,223       206,808
cell area with the tiles, um2  61,164          61,092          30,769        30,720
power on the workload          310.7 mW        310.0 mW        155.7 mW      155.2 mW
tile setup, hold (sign-off)    +41.4, +2.1     +41.4, +2.1     as 16 lanes   as 16 lanes
top setup, hold (sign-off)     +51.9, +2.7     +81.8, +2.2     +110.7, +3.1  +43.0, +5.4
flat timing setup, hold        +30.6, +2.1     +30.6, +2.1     +40.6, +2.1   +39.9, +2.1
views against flat timing      3.1 ps          3.1 ps          3.1 ps        3.1 ps
insertion, late at SS          589.6 ps        541.6 ps        397.6 ps      385.7 ps
skew                           74.1 ps         36.6 ps         45.6 ps       39.7 ps
IR drop, tile (VDD)            0.51%           0.51%           0.51%         0.51%
IR drop, top (worst rail)      1.66% (VSS)     1.03% (VSS)     0.99% (VSS)   0.76% (VSS)
IR drop, summed                2.16% (VDD)     1.34% (VSS)     1.49% (VDD)   1.26% (VDD)
window FF: west hold           34.1 ps         18.2 ps         43.0 ps       31.7 ps
window FF: west setup          331.8 ps        346.1 ps        362.5 ps      375.8 ps
window FF: east setup          354.2 ps        352.6 ps        359.0 ps      348.2 ps
window FF: east hold           53.1 ps         60.1 ps         59.6 ps       70.9 ps
window SS: west hold           69.8 ps         40.0 ps         74.6 ps       63.7 ps
window SS: west setup          187.8 ps        217.5 ps        229.7 ps      241.8 ps
window SS: east setup          199.2 ps        198.4 ps        210.6 ps      203.0 ps
window SS: east hold           131.0 ps        151.7 ps        144.4 ps      155.3 ps
window TT: west hold           47.6 ps         25.7 ps         54.6 ps       44.1 ps
window TT: east hold           81.9 ps         94.9 ps         91.6 ps       102.1 ps
=============================  ==============  ==============  ============  ============

The windows are the hand-off check's lines in ``func``. The FFE's early window (west hold)
narrowed at every corner: at FF from 34.1 to 18.2 ps at 16 lanes and from 43.0 to 31.7 ps in
the part. A west input's hold counts from the reference register, a flop of the strip, and is
captured in a tile, so it follows the strip's offset from the tiles' registers, which the
rebuilt tree cut at FF by 14.0 ps at 16 lanes (+25.0 to +11.0) and by 9.3 ps in the part (+12.0
to +2.7; runs/array_008_tree_limits.rst, the flow's final reports). That accounts for most of
the 15.9 and 11.3 ps; the rest was not split further. The FEC's late window (east hold) widened
by the same mechanism, by 7.0 ps at FF at 16 lanes and 11.3 ps in the part. No window is a
limit of the specification, and every west input still holds in flat timing at FF, with at
least 7.9 ps at 16 lanes and 28.3 ps in the part (``make hold-budget``); the integration notes
give the new windows.

The 16-lane top's worst setup rose by 29.9 ps and the part's fell by 67.7 ps. The part's path
ends in an error counter behind a clock gate that hangs off the strip's tap, which the
shallower tree clocks earlier than the other flops of the strip (runs/array_008_tree_limits.rst).
Release 1.5's integration notes put most of the 16-lane top's drop at the strip's clock
buffers beside the west margin; this run's worst point on either rail is a leaf buffer of the
strip's tree there, which now has three levels against six, and the drop fell from 1.66% to
1.03%. No build separated that from the removal of the 664 east hold buffers. The 16-lane top's summed drop is now worst on
VSS (1.34%), where release 1.5's was on VDD (2.16%). Flat timing of the 16-lane array gives
the same worst slacks as release 1.5's.

Comparison with the working layouts
-----------------------------------

The layouts were compared with the working build of lane run 008, array run 008 and array8 run
003 (commit aac02de and the tile comment commit e0bfbec, built from an empty build folder): the
synthesized netlists, the DEF of every stage and the final netlists of all three levels, and
the tile's LEF and SS, TT and FF views, are equal byte for byte (``cmp``). The GDS files differ
only in their time stamps, and KLayout's layout comparison reports all three identical. The
pictures in doc/images were drawn from those working layouts.

Hand-off
--------

``make handoff THREADS=6`` ran in the same clone after ``make signoff``::

    handoff: dfe_lane was signed off (PASS) on these 2 files
    handoff: dfe_array was signed off (PASS) on these 6 files
    handoff: dfe_array8 was signed off (PASS) on these 6 files
    # hand-off set of dfe_lane, dfe_array and dfe_array8, 37 files
    # commit 195684e74f4416daedde6210eb388d1c78475253
    # checkout clean
    window: dfe_lane func SS, worst slack in ps: west setup 252.3, west hold 46.8, east setup 173.6, east hold 69.1
    window: dfe_lane func TT, worst slack in ps: west setup 331.0, west hold 21.5, east setup 261.1, east hold 33.3
    window: dfe_lane func FF, worst slack in ps: west setup 371.6, west hold 8.1, east setup 309.2, east hold 11.7
    window: dfe_array func SS, worst slack in ps: west setup 217.5, west hold 40.0, east setup 198.4, east hold 151.7
    window: dfe_array func TT, worst slack in ps: west setup 303.7, west hold 25.7, east setup 295.7, east hold 94.9
    window: dfe_array func FF, worst slack in ps: west setup 346.1, west hold 18.2, east setup 352.6, east hold 60.1
    window: dfe_array8 func SS, worst slack in ps: west setup 241.8, west hold 63.7, east setup 203.0, east hold 155.3
    window: dfe_array8 func TT, worst slack in ps: west setup 329.9, west hold 44.1, east setup 295.8, east hold 102.1
    window: dfe_array8 func FF, worst slack in ps: west setup 375.8, west hold 31.7, east setup 348.2, east hold 70.9
    PASS handoff: 72 slacks within 1 ps of sign-off, no unmatched name

Weaknesses and what was not run
-------------------------------

- The tile's hold buffers vary by about 130 with its placement alone (runs/array_007_east_hold.rst,
  build P0); the tile of this release is release 1.5's.
- The FFE's early window at FF is 18.2 ps at 16 lanes, against 34.1 ps in release 1.5 (Before
  and after). It is no limit of the specification, but it is what integration gets.
- The part's setup (+43.0 ps) is the lowest of the three levels, on a gated error-counter path
  whose slack has moved with the strip's placement and tree before (37.5 ps in release 1.4).
- A probe of run ``sequencer`` at ``reg_clk`` phases of 311 and 777 ps fails at both lane
  counts (release 1.4's record); it was not run again.
- Antenna, frozen, rebuilt and faults have nothing to judge in this project.
