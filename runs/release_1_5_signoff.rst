Release 1.5 sign-off run
========================

One ``make signoff THREADS=6`` ran in a fresh clone of commit 6852d0c, placed beside the locked
limits so that the lock check ran, with an empty build folder and an empty HOME, and
``make handoff THREADS=6`` followed in the same clone on the same layouts (05:43 to 08:19 on 2026-12-25). The run
built all three levels from the committed files to GDS, the ECO stages included, ran the
sign-off command on the tile, the 16-lane top and the 8-lane part at 6 jobs, then
``make checks`` and ``make checks8``, and the hand-off. The three sign-off runs and the project scripts ended 111 minutes after the start and the hand-off 24 minutes later. CI ran beside the run for
its first 19 minutes. Its layouts are lane run 008, array run 007 and array8 run 002, rebuilt
exactly (below).

Release 1.5 is signed off. All three levels gave SIGNOFF PASS, every project script passed at
both tops (``checks: 10 passed, 0 failed`` twice, the register map script included), and the
hand-off read back 72 of 72 slacks within 1 ps of sign-off.

The change
----------

The tile takes the east outputs' hold requirement at its pins up to 43 ps, the 8-lane part's
whole requirement with the ECO's margin and an allowance for the rebuilt tree (specification,
Timing budgets). Its east output buffers are sized as delay cells once the tree stands, with a
delay cell beside the buffer where the largest is not enough, and its placement keeps setup
repair off the scan inputs' nets, which had taken its 4 hold buffers. The 16-lane top pads the
east outputs of lanes 8 to 15, which ask more, and its clock tree and routing stages take 5 and
9 ps off the east outputs' hold for the estimates' measured pessimism. The builds that decided
the share, and the full share of 74 ps that was tried and refuted, are in
runs/array_007_east_hold.rst. An independent review of the change before its first build found
eight faults (design review, Fifth review).

Verdict lines
-------------

The run's verdict and per-check lines were not copied into this record while its build folder
stood, and that folder was lost with the machine that ran it, so they cannot be given here.
What was recorded from them before that is the three verdicts with their counts, ``SIGNOFF PASS
dfe_lane: 28 passed``, ``SIGNOFF PASS dfe_array: 30 passed`` and ``SIGNOFF PASS dfe_array8: 30
passed``, and the record check's ``17 of 17``. The sign-off runs of the tops' later layouts
on the same tile carry their own lines in their record (runs/array_008_signoff.rst).

Project scripts
---------------

``make checks`` (16-lane top)::

    PASS extraction dfe_lane: 182 clock nets within 1% in resistance and capacitance
    PASS extraction dfe_array: 246 clock nets within 1% in resistance and capacitance
    PASS tile_utilization: 51.53% (target 52%, within 3 points)
    PASS vt_share: worst level 0.32% SLVT (limit 32%)
    PASS clock_insertion: tile insertion 156.6 ps (limit 250), tile spread 15.2 ps (limit 80), port registers off mean 4.2 ps (limit 25), insertion 589.6 ps (limit 595), skew 74.1 ps (limit 100)
    PASS flat_timing: worst setup 30.6 ps (func ss), worst hold 2.1 ps (func ff), limit 0
    PASS model_vs_flat: worst difference -3.1 ps (limit 10) at g_lane[14].u_lane/req_out_wdata[28], setup in shift at ff, 92160 slacks compared
    PASS ir_sum: VDD 2.160% (limit 3% per rail)
    PASS scan_shift: dfe_lane, 16 chains of 229 to 230 flops each carried a 64-bit pattern intact
    PASS scan_shift: dfe_array, 16 chains of 3731 to 3749 flops each carried a 64-bit pattern intact
    PASS four_state: array RTL, 0 unknown samples of outputs and chain controls after reset (limit 0), 240 clk cycles
    PASS four_state: tile netlist, 0 unknown samples of outputs after reset (limit 0), 117 cycles
    PASS register_map: dfe_array, 320 addresses of lanes 16 to 31 read 0 after a write, lanes 0 to 15 at reset values, ID 0x00001610, 722 accesses acknowledged within 13 reg_clk cycles
    checks: 10 passed, 0 failed

``make checks8`` (8-lane part)::

    PASS extraction dfe_lane: 182 clock nets within 1% in resistance and capacitance
    PASS extraction dfe_array8: 157 clock nets within 1% in resistance and capacitance
    PASS tile_utilization: 51.53% (target 52%, within 3 points)
    PASS vt_share: worst level 0.25% SLVT (limit 32%)
    PASS clock_insertion: tile insertion 156.6 ps (limit 250), tile spread 15.2 ps (limit 80), port registers off mean 4.2 ps (limit 25), insertion 397.6 ps (limit 595), skew 45.6 ps (limit 100)
    PASS flat_timing: worst setup 40.6 ps (func ss), worst hold 2.1 ps (func ff), limit 0
    PASS model_vs_flat: worst difference -3.1 ps (limit 10) at u_array.g_lane[6].u_lane/req_out_wdata[28], setup in shift at ff, 45696 slacks compared
    PASS ir_sum: VDD 1.493% (limit 3% per rail)
    PASS scan_shift: dfe_lane, 16 chains of 229 to 230 flops each carried a 64-bit pattern intact
    PASS scan_shift: dfe_array8, 16 chains of 1873 to 1883 flops each carried a 64-bit pattern intact
    PASS four_state: array RTL of dfe_array8, 0 unknown samples of outputs and chain controls after reset (limit 0), 240 clk cycles
    PASS four_state: tile netlist, 0 unknown samples of outputs after reset (limit 0), 117 cycles
    PASS register_map: dfe_array8, 496 addresses of lanes 8 to 31 read 0 after a write, lanes 0 to 7 at reset values, ID 0x00001608, 1034 accesses acknowledged within 10 reg_clk cycles
    checks: 10 passed, 0 failed

Sign-off's figures lines::

    figures: bench_symbols_per_cycle=50 bench_latency_cycles=6 synth_cells=22443 die_area_um2=7652.6 core_area_um2=7256.5 cell_area_um2=3699.5 wire_length_um=1.544e+05 power_mw=18.85 period_ns=0.941 setup_slack_ns=0.041419 hold_slack_ns=0.002109 timed_endpoints=15158 exceptions=2 excepted_endpoints=0 tile_aspect=1.9983
    figures: bench_symbols_per_cycle=800 bench_latency_cycles=6 synth_cells=5384 die_area_um2=1.7346e+05 core_area_um2=1.7341e+05 cell_area_um2=1971.9 wire_length_um=1.8256e+05 power_mw=310.72 period_ns=0.941 setup_slack_ns=0.051924 hold_slack_ns=0.002681 timed_endpoints=24116 exceptions=26 excepted_endpoints=258 max_delays_ns=31.396
    figures: bench_symbols_per_cycle=400 bench_latency_cycles=6 synth_cells=3278 die_area_um2=88411 core_area_um2=88367 cell_area_um2=1173.4 wire_length_um=1.1194e+05 power_mw=155.66 period_ns=0.941 setup_slack_ns=0.11071 hold_slack_ns=0.003059 timed_endpoints=12596 exceptions=26 excepted_endpoints=258 max_delays_ns=30.912

Before and after
----------------

Release 1.4's figures come from its record, this run's from its sign-off reports, its project
scripts, its hand-off check and ``make hold-budget`` in the same clone.

=============================  ==============  ==============  ============  ============
figure                         1.4, 16 lanes   1.5, 16 lanes   1.4, 8 lanes  1.5, 8 lanes
=============================  ==============  ==============  ============  ============
hold buffers, tile             656             576             656           576
  of them west inputs          567             447             567           447
  of them east outputs         0               51              0             51
hold buffers, top              2,705           793             554           69
  of them east outputs         2,608           664             497           0
hold buffers with the tiles    13,201          10,009          5,802         4,677
placed cells with the tiles    417,203         411,102         209,191       207,223
cell area with the tiles, um2  61,481          61,164          30,843        30,769
power on the workload          311.9 mW        310.7 mW        156.2 mW      155.7 mW
tile setup, hold (sign-off)    +39.7, +2.6     +41.4, +2.1     as 16 lanes   as 16 lanes
top setup, hold (sign-off)     +72.4, +4.2     +51.9, +2.7     +38.2, +2.5   +110.7, +3.1
flat timing setup, hold        +34.3, +2.6     +30.6, +2.1     +34.3, +2.5   +40.6, +2.1
views against flat timing      2.9 ps          3.1 ps          2.9 ps        3.1 ps
insertion, late at SS          587.7 ps        589.6 ps        387.9 ps      397.6 ps
skew                           71.5 ps         74.1 ps         35.4 ps       45.6 ps
tile insertion, spread         159.1, 17.3 ps  156.6, 15.2 ps  as 16 lanes   as 16 lanes
IR drop, tile (VDD)            0.57%           0.51%           0.57%         0.51%
IR drop, top (VSS)             1.76%           1.66%           1.27%         0.99%
IR drop, summed (VDD)          2.07%           2.16%           1.80%         1.49%
window FF: west hold           34.2 ps         34.1 ps         46.0 ps       43.0 ps
window FF: west setup          329.3 ps        331.8 ps        361.3 ps      362.5 ps
window FF: east setup          336.6 ps        354.2 ps        356.1 ps      359.0 ps
window FF: east hold           53.1 ps         53.1 ps         52.0 ps       59.6 ps
window SS: west hold           71.7 ps *       69.8 ps         82.7 ps       74.6 ps
window SS: east setup          163.8 ps *      199.2 ps        202.3 ps      210.6 ps
window SS: east hold           131.3 ps *      131.0 ps        124.0 ps      144.4 ps
window TT: west hold           46.3 ps *       47.6 ps         59.8 ps       54.6 ps
window TT: east hold           83.7 ps *       81.9 ps         78.6 ps       91.6 ps
=============================  ==============  ==============  ============  ============

The windows are the hand-off check's lines. Release 1.4's record gave them at FF only, and the
part's SS and TT figures are release 1.3's hand-off on the same layouts; the 16-lane top's SS
and TT figures of release 1.4 (marked \*) were timed for this record with sign-off's timer on
release 1.4's layouts rebuilt, with the project's constraints rather than the resolved ones
(runs/array_007_east_hold.rst; at FF that way gives 32.6, 331.1, 334.7 and 54.6 ps, within
1.9 ps of the hand-off). The east windows hold or widen. The FFE's early window of the part
narrows by 8.1 ps at SS, 5.2 ps at TT and 3.0 ps at FF: the tile's west inputs carry less
surplus hold on the new placement (447 hold cells behind their port buffers against 567), and
that window is set by the tile's own west hold slack. The cell areas with the tiles are 16 or
8 times the tile's sign-off area plus the top's. The summed IR drop of the 16-lane array rose
by 0.09 points because the top's VDD drop rose to 1.65%; each level stays within its share.
The part's insertion and skew rose with its top's rebuilt tree (latest sink a flop of the
strip), while the tile's tree is 1.9 ps faster at SS.

Comparison with the working layouts
-----------------------------------

The layouts were compared with the working build of lane run 008, array run 007 and array8 run
002 (commit 1baa0b9, built incrementally): the synthesized netlists, the DEF of every stage and
the final netlists of all three levels, and the tile's LEF and SS, TT and FF views, are equal
byte for byte (``cmp``). The GDS files differ only in their time stamps, and KLayout's layout
comparison reports all three identical. The pictures were drawn from this run's layouts in
the same clone afterwards.

Hand-off
--------

``make handoff THREADS=6`` ran in the same clone after ``make signoff``::

    handoff: dfe_lane was signed off (PASS) on these 2 files
    handoff: dfe_array was signed off (PASS) on these 6 files
    handoff: dfe_array8 was signed off (PASS) on these 6 files
    # hand-off set of dfe_lane, dfe_array and dfe_array8, 37 files
    # commit 6852d0c47d8263f1e428025723790591ed37c964
    # checkout clean
    window: dfe_lane func SS, worst slack in ps: west setup 252.3, west hold 46.8, east setup 173.6, east hold 69.1
    window: dfe_lane func TT, worst slack in ps: west setup 331.0, west hold 21.5, east setup 261.1, east hold 33.3
    window: dfe_lane func FF, worst slack in ps: west setup 371.6, west hold 8.1, east setup 309.2, east hold 11.7
    window: dfe_array func SS, worst slack in ps: west setup 187.8, west hold 69.8, east setup 199.2, east hold 131.0
    window: dfe_array func TT, worst slack in ps: west setup 283.1, west hold 47.6, east setup 296.9, east hold 81.9
    window: dfe_array func FF, worst slack in ps: west setup 331.8, west hold 34.1, east setup 354.2, east hold 53.1
    window: dfe_array8 func SS, worst slack in ps: west setup 229.7, west hold 74.6, east setup 210.6, east hold 144.4
    window: dfe_array8 func TT, worst slack in ps: west setup 317.7, west hold 54.6, east setup 304.8, east hold 91.6
    window: dfe_array8 func FF, worst slack in ps: west setup 362.5, west hold 43.0, east setup 359.0, east hold 59.6
    PASS handoff: 72 slacks within 1 ps of sign-off, no unmatched name

Weaknesses and what was not run
-------------------------------

- The tile's hold buffers vary by about 130 with its placement alone, more than the east share
  costs (runs/array_007_east_hold.rst, build P0). The tile's fall from 656 to 576 comes from
  its placement, and the arrays' fall mostly from the top's east hold buffers.
- The 16-lane top keeps 664 hold buffers on the east outputs of lanes 8 to 15.
- A probe of run ``sequencer`` at ``reg_clk`` phases of 311 and 777 ps fails at both lane
  counts (release 1.4's record); it was not run again.
- Antenna, frozen, rebuilt and faults have nothing to judge in this project.
