Sign-off runs of array run 008 and array8 run 003
=================================================

These runs judged the tops' new layouts (runs/array_008_tree_limits.rst) on release 1.5's tile,
in the working checkout at commit aac02de, whose build folder was empty when the session began
(the machine was new) and was filled by ``make lane-all lane-views``, ``make array-all`` and
``make array8-all``. They are not a release: the 16-lane top is not signed off, for the reason
below.

The order
---------

The ``levels`` check of a top passes only where a whole sign-off run of the tile has judged the
tile's GDS in the tile's sign-off folder. On this machine no run of the tile had, and the runs
of the tops were started before the tile's. The 16-lane top's run therefore failed ``levels``
and nothing else. A run of the tile with ``--only parasitics,ir``, made so that the project's
extraction and IR-drop sum scripts had the tile's files, had emptied that folder in the
meantime, and it cannot stand in for a whole run. The tile's whole run followed. ``make
signoff`` runs the tile first, so this order is this session's alone.

16-lane top
-----------

A first run without ``--record`` (19:39) was stopped after 20 checks had passed, because its
record check could only fail: setup had moved by 29.9 ps against the 18.8 ps that the record
allows. ``signoff run signoff/dfe_array.toml -j 6 --out build/signoff/dfe_array --record``
then ran from 20:35 to 22:22, beside the part's run and CI for part of the time::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 104 s
    PASS  structure    7 of 7 items passed, 106 s
    PASS  design       14 of 14 items passed, 119 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          6 of 6 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 426 s
    PASS  bench        16 of 16 items passed, 969 s
    PASS  coverage     3 of 3 items passed, 1016 s
    PASS  lvs          7 of 7 items passed, 1276 s
    PASS  power        4 of 4 items passed, 1335 s
    PASS  placement    4 of 4 items passed, 1395 s
    PASS  crossings    7 of 7 items passed, 1600 s
    PASS  parasitics   3 of 3 items passed, 1628 s
    PASS  slack        36 of 36 items passed, 1629 s
    PASS  electrical   13 of 13 items passed, 1629 s
    PASS  corners      11 of 11 items passed, 1629 s
    PASS  grid         7 of 7 items passed, 1630 s
    PASS  gatesim      24 of 24 items passed, 1966 s
    PASS  macros       7 of 7 items passed, 2178 s
    PASS  ir           2 of 2 items passed, 2244 s
    PASS  mutants      2 of 2 items passed, 3995 s
    PASS  clocks       10 of 10 items passed, 4192 s
    PASS  exceptions   3 of 3 items passed, 4192 s
    PASS  constrained  19 of 19 items passed, 4194 s
    PASS  sdc          21 of 21 items passed, 4206 s
    PASS  routing      6 of 6 items passed, 4709 s
    PASS  drc          3 of 3 items passed, 6299 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail dfe_lane: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_symbols_per_cycle=800 bench_latency_cycles=6 synth_cells=5384 die_area_um2=1.7346e+05 core_area_um2=1.7341e+05 cell_area_um2=1899.9 wire_length_um=1.7855e+05 power_mw=8.4374 period_ns=0.941 setup_slack_ns=0.08184 hold_slack_ns=0.002226 timed_endpoints=24116 exceptions=26 excepted_endpoints=258 max_delays_ns=31.116
    SIGNOFF FAIL dfe_array (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote its figures to runs/signoff.csv. Its power figure, 8.44 mW, is the top's own
logic alone, since the tile's sign-off folder held no power report then; the csv keeps
release 1.5's 311.854 mW in that row, and the next whole run of the 16-lane top must renew it.

Tile
----

``signoff run signoff/dfe_lane.toml -j 4 --out build/signoff/dfe_lane`` ran from 22:27 to
22:54 on lane run 008, after a run with ``--only parasitics,ir`` (21:57 to 22:07) that gave
the project's scripts the tile's parasitics and IR drop while the tile had no whole run. Its
record check compared its figures with release 1.5's and passed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  design       14 of 14 items passed, 38 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  lvs          7 of 7 items passed, 153 s
    PASS  placement    4 of 4 items passed, 178 s
    PASS  equiv        5 of 5 items passed, 247 s
    PASS  grid         7 of 7 items passed, 349 s
    PASS  crossings    2 of 2 items passed, 398 s
    PASS  electrical   13 of 13 items passed, 529 s
    PASS  parasitics   3 of 3 items passed, 530 s
    PASS  corners      11 of 11 items passed, 531 s
    PASS  slack        30 of 30 items passed, 531 s
    PASS  routing      6 of 6 items passed, 560 s
    PASS  rtl          6 of 6 items passed, 903 s
    PASS  exceptions   3 of 3 items passed, 1068 s
    PASS  clocks       10 of 10 items passed, 1069 s
    PASS  constrained  19 of 19 items passed, 1069 s
    PASS  sdc          20 of 20 items passed, 1071 s
    PASS  bench        12 of 12 items passed, 1149 s
    PASS  coverage     3 of 3 items passed, 1184 s
    PASS  power        3 of 3 items passed, 1270 s
    PASS  gatesim      18 of 18 items passed, 1349 s
    PASS  ir           2 of 2 items passed, 1361 s
    PASS  drc          3 of 3 items passed, 1526 s
    PASS  mutants      2 of 2 items passed, 1606 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_symbols_per_cycle=50 bench_latency_cycles=6 synth_cells=22443 die_area_um2=7652.6 core_area_um2=7256.5 cell_area_um2=3699.5 wire_length_um=1.544e+05 power_mw=18.85 period_ns=0.941 setup_slack_ns=0.041419 hold_slack_ns=0.002109 timed_endpoints=15158 exceptions=2 excepted_endpoints=0 tile_aspect=1.9983
    SIGNOFF PASS dfe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Project scripts
---------------

``make checks THREADS=4`` (16-lane top) ran at 22:54, once the tile's whole run had written
its parasitics and report. Two earlier runs had failed on sign-off files that were not yet
written: ``extraction dfe_lane`` and ``ir_sum`` at 21:45, ``ir_sum`` alone at 22:08::

    PASS extraction dfe_lane: 182 clock nets within 1% in resistance and capacitance
    PASS extraction dfe_array: 173 clock nets within 1% in resistance and capacitance
    PASS tile_utilization: 51.53% (target 52%, within 3 points)
    PASS vt_share: worst level 0.33% SLVT (limit 32%)
    PASS clock_insertion: tile insertion 156.6 ps (limit 250), tile spread 15.2 ps (limit 80), port registers off mean 4.2 ps (limit 25), insertion 541.6 ps (limit 595), skew 36.6 ps (limit 100)
    PASS flat_timing: worst setup 30.6 ps (func ss), worst hold 2.1 ps (func ff), limit 0
    PASS model_vs_flat: worst difference -3.1 ps (limit 10) at g_lane[1].u_lane/req_out_wdata[28], setup in shift at ff, 92160 slacks compared
    PASS ir_sum: VSS 1.322% (limit 3% per rail)
    PASS scan_shift: dfe_lane, 16 chains of 229 to 230 flops each carried a 64-bit pattern intact
    PASS scan_shift: dfe_array, 16 chains of 3731 to 3749 flops each carried a 64-bit pattern intact
    PASS four_state: array RTL, 0 unknown samples of outputs and chain controls after reset (limit 0), 240 clk cycles
    PASS four_state: tile netlist, 0 unknown samples of outputs after reset (limit 0), 117 cycles
    PASS register_map: dfe_array, 320 addresses of lanes 16 to 31 read 0 after a write, lanes 0 to 15 at reset values, ID 0x00001610, 722 accesses acknowledged within 13 reg_clk cycles
    checks: 10 passed, 0 failed

8-lane part
-----------

``signoff run signoff/dfe_array8.toml -j 6 --out build/signoff/dfe_array8 --record`` ran from
22:03 to 23:03, beside the 16-lane top's run, the tile's runs and CI. It too failed ``levels``
alone. The tile's whole run had passed at 22:54, before this run's ``levels`` check, but it
started after this run did, and sign-off's help asks that a block be run whole before its top.
Its setup slack is +43.0 ps against release 1.5's +110.7 ps (runs/array_008_tree_limits.rst,
The strip's offset and the block's tree). Its power figure omitted
the tiles as the 16-lane top's did, and the csv keeps release 1.5's 156.199 mW in that row::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 58 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          6 of 6 items passed, 192 s
    PASS  placement    4 of 4 items passed, 196 s
    PASS  parasitics   3 of 3 items passed, 344 s
    PASS  slack        36 of 36 items passed, 369 s
    PASS  electrical   13 of 13 items passed, 371 s
    PASS  crossings    7 of 7 items passed, 373 s
    PASS  corners      11 of 11 items passed, 374 s
    PASS  grid         7 of 7 items passed, 530 s
    PASS  lvs          7 of 7 items passed, 721 s
    PASS  routing      6 of 6 items passed, 1200 s
    PASS  macros       7 of 7 items passed, 1255 s
    PASS  bench        16 of 16 items passed, 1257 s
    PASS  power        4 of 4 items passed, 1279 s
    PASS  coverage     3 of 3 items passed, 1333 s
    PASS  exceptions   3 of 3 items passed, 1530 s
    PASS  clocks       10 of 10 items passed, 1530 s
    PASS  constrained  19 of 19 items passed, 1531 s
    PASS  sdc          21 of 21 items passed, 1540 s
    PASS  gatesim      24 of 24 items passed, 1677 s
    PASS  ir           2 of 2 items passed, 1759 s
    PASS  mutants      2 of 2 items passed, 3521 s
    PASS  drc          3 of 3 items passed, 3586 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail dfe_lane: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_symbols_per_cycle=400 bench_latency_cycles=6 synth_cells=3278 die_area_um2=88411 core_area_um2=88367 cell_area_um2=1123.9 wire_length_um=1.0875e+05 power_mw=4.4265 period_ns=0.941 setup_slack_ns=0.043046 hold_slack_ns=0.00543 timed_endpoints=12596 exceptions=26 excepted_endpoints=258 max_delays_ns=30.774
    SIGNOFF FAIL dfe_array8 (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

What was not run
----------------

``make checks8`` and ``make handoff`` were not run on the new layouts, and neither top has a
sign-off run made after the tile's whole run. ``make signoff`` runs the tile first and then
both tops, and is the next step; ``make handoff`` follows it.
